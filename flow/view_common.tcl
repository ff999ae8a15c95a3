source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "7_eco"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set work_dir $view_dir/work
file mkdir $work_dir

set constraints_dir [file normalize [file dirname [info script]]/../constraints]

# the stage's own extraction, scaled as sign-off scales it
# The extraction writes a divider of | when flat names hold a slash, and the
# reader must then take | as the hierarchy divider too.
proc read_stage_spef {corner} {
  global build_dir stage
  set file $build_dir/${stage}_$corner.spef
  if {![file exists $file]} {
    utl::error FLW 60 "no extraction $file"
  }
  set channel [open $file]
  set divider ""
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER (\S)} $line -> divider
  }
  close $channel
  if {$divider eq ""} {
    utl::error FLW 61 "no divider in the header of $file"
  }
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

# timer settings of the sign-off sessions
# Once the constraints have asked for a clock arrival, the timer keeps each
# net's reduced model, which the loads set later do not reach, so the
# parasitics are read again after the constraints.
proc time_as_signoff {corner} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  read_stage_spef $corner
}

# worst setup and hold slack from or to each port
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set ends [find_timing_paths $direction $port -path_delay $delay]
      if {[llength $ends] > 0} {
        dict set slacks $name $delay [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
      }
    }
  }
  return $slacks
}
