source [file dirname [info script]]/common.tcl

set target_density 0.55

load_stage 4_spares.odb
read_constraints
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# global placement
global_placement -timing_driven -density $target_density -skip_io

# read registers at the macros' data pins, ahead of scan stitching
source [file dirname [info script]]/read_registers.tcl
place_read_registers

# scan chains by placement
source [file dirname [info script]]/scan.tcl

# electrical and timing repair
# Timing repair is bounded in passes so that a design far from closure stops
# here rather than running on.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 20

# legalization
# No optimize_mirroring: from one legalized database it gave one of two
# results in repeated runs at 8 threads (one register's orientation, R0 or
# MY), so the flow did not repeat itself; the legalized database itself was
# the same in every run (runs/speed_grade.rst).
detailed_placement
check_placement -verbose
check_read_registers 40.0
check_supplies
check_constraints

estimate_parasitics -placement
report_stage_timing 5_place
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_electrical.rpt

write_stage 5_place.odb

# picture
# save_image needs the area on a first run, before the viewer has a window size.
# Blockages, tracks and the grid are hidden so that the cells and macros show.
set die [[ord::get_db_block] getDieArea]
set hidden {Blockages/Routing Blockages/Placement Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  {*}$options [file normalize $build_dir/5_place.png]
