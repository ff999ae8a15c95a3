source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/open_nets.tcl

# The end of the routing stage, in a session of its own.
# A held trunk net that an antenna round of flow/route.tcl gave a diode loses
# its wire and is released (release_changed_trunks), but the router does not
# route it again in the session that held it: in dev run g10 two trunk nets
# were left open so, with no router violation. A new session routes such
# nets like the closure ECO routes its touched nets: their guides are made
# again by incremental global routing, since the diode may stand outside the
# old ones, and the other trunk wires are held.

load_stage 6_3_route.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set block [ord::get_db_block]

set open [open_nets]
puts "open nets: [llength $open] ([join [lmap net $open {$net getName}] {, }])"
if {[llength $open] > 0} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  global_route -start_incremental
  # a pin taken off and put back marks its net for the incremental router
  foreach net $open {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  set held [hold_trunk_wires [lmap net $open {$net getName}]]
  detailed_route -output_drc $report_dir/6_3_route_open_drc.rpt -drc_report_iter_step 5 -verbose 1
  release_trunk_wires $held
  set violations [detailed_route_num_drvs]
} else {
  # flow/route.tcl stops on any router violation
  set violations 0
}
puts "router violations: $violations"
if {$violations > 0 || ![design_is_routed]} {
  write_stage 6_3_route_violations.odb
  utl::error FLW 64 "$violations router violations or open nets, see $report_dir/6_3_route_open_drc.rpt"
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
