source [file dirname [info script]]/common.tcl

load_stage 6_2_grt.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set block [ord::get_db_block]

# detailed route
# The reserved Metal4 tracks are routing obstructions of the block, so the
# router keeps off them without further settings.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set route_args [list -output_drc $report_dir/6_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1]

# The trunk nets routed by the global-route stage are held while the rest is
# routed (see hold_trunk_wires), but those that its trunk pass left in a
# violation, which the router must still be free to mend.
set skipped [violation_nets $report_dir/6_2_grt_trunk_drc.rpt]
puts "trunk nets left to the router: [llength $skipped] ([join $skipped {, }])"
set held [hold_trunk_wires $skipped]
detailed_route {*}$route_args
write_stage 6_3_route.odb

# Long nets that the router moved can break an antenna rule again, which
# further rounds of diodes and routing mend. The diodes are legalized with
# the padding rule while every routed cell is locked in place. The repair
# makes one pass on routed wires, and a single round left seven nets over the
# ratio, so rounds repeat until none is left, three at most. The repair adds
# diodes only. In this session it still takes the wires of some held trunk
# nets away without touching their pins (8 in closure-3 with its default
# repair, the same 8 in closure-4 with diodes only; none when the same round
# runs in a new session), and the later routes of the session leave them
# open, so release_changed_trunks writes those wires back.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
  set held [release_changed_trunks $held]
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
  set held [release_changed_trunks $held]
  detailed_route {*}$route_args
}

release_trunk_wires $held

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0 || ![design_is_routed -verbose]} {
  write_stage 6_3_route_violations.odb
  utl::error FLW 40 "$violations router violations, see $report_dir/6_3_route_drc.rpt, or open nets (ODB-0232 above)"
}

# the netlist, without the fill cells that follow
write_verilog $build_dir/6_final.v

# fill
# Plain fill only, since the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

set antennas [check_antennas -report_file $report_dir/6_3_route_antennas.rpt]
puts "antenna violations: $antennas"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final.odb
write_def $build_dir/6_final.def

# timing on extracted parasitics, as sign-off scales them
extract_corner_parasitics $build_dir/6_final
read_constraints
report_stage_timing 6_3_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_3_route_electrical.rpt
report_design_area

# picture
set die [$block getDieArea]
set hidden {Blockages/Routing Blockages/Placement Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  {*}$options [file normalize $build_dir/6_final.png]
