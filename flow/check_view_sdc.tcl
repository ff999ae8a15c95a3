# The written constraints must time every port as the sign-off ones do, at
# the same corner, within the rounding of the numbers.
source [file dirname [info script]]/view_common.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set tolerance 0.002

read_db $build_dir/$stage.odb
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_stage_spef $corner
read_sdc $view_dir/$design.$mode.$corner.sdc
time_as_signoff $corner

set channel [open $work_dir/$design.$mode.$corner.port_slacks]
set expected [read $channel]
close $channel
set found [port_slacks]

set problems {}
set largest 0.0
dict for {port delays} $expected {
  dict for {delay slack} $delays {
    if {![dict exists $found $port $delay]} {
      lappend problems "$port: no $delay path"
      continue
    }
    set written [dict get $found $port $delay]
    set largest [expr {max($largest, abs($written - $slack))}]
    if {abs($written - $slack) > $tolerance} {
      lappend problems "$port: $delay slack $written ns, sign-off $slack ns"
    }
  }
}
dict for {port delays} $found {
  dict for {delay slack} $delays {
    if {![dict exists $expected $port $delay]} {
      lappend problems "$port: $delay path timed only by the written constraints"
    }
  }
}
puts [format "views: %s constraints at the %s corner, %d ports, largest change of slack %.4f ns" \
  $mode $corner [dict size $expected] $largest]
if {[llength $problems] > 0} {
  utl::error FLW 65 "the written $mode constraints time [llength $problems] port checks differently at the $corner corner: [lrange $problems 0 9]"
}
