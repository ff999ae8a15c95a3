source [file dirname [info script]]/common.tcl

load_stage 6_final.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set block [ord::get_db_block]
set route_args [list -output_drc $report_dir/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]

# sign-off's parasitics
# Repair reads the extraction that sign-off times, so that it sees the same
# paths; nets that the edits create or move fall back on estimates.
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
report_stage_timing 7_eco_before

# edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -max_passes 5
detailed_placement

# every net of a changed, new or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route {*}$route_args

# antennas, as after the first routing
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  detailed_route {*}$route_args
}

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0 || ![design_is_routed]} {
  write_stage 7_eco_violations.odb
  utl::error FLW 41 "$violations router violations after the ECO, see $report_dir/7_eco_drc.rpt"
}

write_verilog $build_dir/7_eco.v
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
puts "antenna violations: [check_antennas -report_file $report_dir/7_eco_antennas.rpt]"
write_stage 7_eco.odb
write_def $build_dir/7_eco.def

# timing on the flow's extraction, both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef -corner slow $build_dir/7_eco.spef
read_spef -corner fast $build_dir/7_eco.spef
read_constraints
report_stage_timing 7_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_eco_electrical.rpt
