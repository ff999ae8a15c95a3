# setup paths under a slack bound at the slow corner, grouped by start and end unit
# openroad -exit scripts/path_groups.tcl, with the flow's environment (make's
# exports) and
#   GROUPS_ODB    a stage database
#   GROUPS_SPEF   its slow-corner extraction; unset, wires are estimated from
#                 placement and clocks are ideal until the tree is built
#   GROUPS_SDC    constraints (default: the flow's func SDC)
#   GROUPS_BOUND  slack bound in ns (default 1.5)
#   GROUPS_OUT    stem of the outputs: STEM.tsv (slack, start, end of each
#                 endpoint's worst path) and STEM.txt (by unit pair)
# A unit is an instance's hierarchical name without its last level, with
# lane and slice indices written as [*].
source flow/common.tcl

proc fail {message} {
  puts "path_groups: FAIL $message"
  exit 1
}

foreach name {GROUPS_ODB GROUPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set bound [expr {[info exists ::env(GROUPS_BOUND)] ? $::env(GROUPS_BOUND) : 1.5}]
if {[info exists ::env(GROUPS_SDC)]} {
  set ::env(SDC_FILE) $::env(GROUPS_SDC)
}

read_views
read_db $::env(GROUPS_ODB)
read_timing_libraries
set spef [expr {[info exists ::env(GROUPS_SPEF)] ? $::env(GROUPS_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner slow $spef
  sta::set_path_divider /
} else {
  set_parasitics
  estimate_parasitics -placement
}
read_constraints
# sign-off holds these in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
sta::set_recovery_removal_checks_enabled 1

proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  # a port's name has no pin part
  if {[string first / $name] < 0} {
    regsub {\[\d+\]$} $name {} name
    return "port $name"
  }
  set parts [split [file dirname $name] .]
  lappend parts {}
  set unit [join [lrange $parts 0 end-1] .]
  regsub -all {\[\d+\]} $unit {[*]} unit
  if {$unit eq ""} {
    return top
  }
  return $unit
}

set paths [find_timing_paths -corner slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $bound]
if {[llength $paths] == 0} {
  puts "path_groups: no path under $bound ns"
}
set table [open $::env(GROUPS_OUT).tsv w]
puts $table "slack_ns\tstart\tend"
array set worst {}
array set count {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $table [format "%.3f\t%s\t%s" $slack [get_full_name $start] [get_full_name $end]]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
  incr count($key)
}
close $table

set rows {}
foreach key [array names worst] {
  lappend rows [list $worst($key) $count($key) $key]
}
set summary [open $::env(GROUPS_OUT).txt w]
puts $summary "worst_ns\tendpoints\tstart unit -> end unit (slow corner, setup, under $bound ns)"
foreach row [lsort -real -index 0 $rows] {
  puts $summary [format "%.3f\t%d\t%s" {*}$row]
}
close $summary
puts "path_groups: [llength $paths] endpoints in [llength $rows] unit pairs, worst [format %.3f [sta::worst_slack -max]]"
