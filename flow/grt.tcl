source [file dirname [info script]]/common.tcl

set antenna_margin 50
set hold_margin 0.06
set setup_margin 0.15
set electrical_margin 25

load_stage 6_1_cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitics

# routing layers and capacity
# Free tracks on Metal2 and Metal3 are kept for pin access, which halves the
# detailed router's time on this kit. Clock trunks stay on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route, which stops on any overflow
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_2_grt_congestion.rpt -verbose

# repair on global-route parasitics
# Each round legalizes the changed cells and routes their nets again. The
# estimates carry sign-off's capacitance scaling at each corner, and the
# margins cover the step from estimates to extraction.
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_grt_congestion_design.rpt

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_grt_congestion_timing.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/6_2_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage_timing 6_2_grt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_2_grt_electrical.rpt

# clock trunks first
# The detailed router has no layer range for clock nets and takes Metal2 and
# Metal3 wherever they are cheaper, which left trunk jogs at most trunk pins.
# The trunk nets are therefore detail-routed here, alone, with Metal4 as the
# lowest layer, and reach their pins, which the clock tree stage put under
# open tracks, by straight via stacks. This is done at the end of this stage
# rather than in the routing stage because the router keeps settings such as
# the iteration limit from one call to the next within a session. It routes
# only nets with guides, so the guides of the other nets are set aside
# meanwhile (hiding them as special nets stops the router on their guides).
# The nets of the two clock ports are routed here too, since both ports stand
# under open Metal4 tracks (floorplan stage). The pass ran five iterations
# until the layouts of release 2.0's design left two to four trunk nets in a
# Metal5 spacing or short against a VDD strap; the signal router, which then
# mends them in the routing stage, took Metal2 and Metal3 for 33 to 56 of
# their shapes, against the trunk rule. It now runs eleven, so that the
# router's later iterations, which rip up and reroute whole regions with
# higher costs on violations, can mend them here on Metal4 and Metal5. The
# routing stage holds these wires while it routes the rest around them
# (hold_trunk_wires), but on nets this pass left in a violation.
set block [ord::get_db_block]
set trunk_count 0
set guides {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr trunk_count
    continue
  }
  foreach guide [$net getGuides] {
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
}
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $report_dir/6_2_grt_trunk_drc.rpt -droute_end_iter 10 -verbose 1
foreach entry $guides {
  lassign $entry net layer via_layer box congested jumper connected
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $connected
}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
puts "clock trunk: $trunk_count nets detail-routed on Metal4 and Metal5"

write_stage 6_2_grt.odb
