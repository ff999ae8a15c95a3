# The block with its spare cells highlighted, for the run records. Highlighting
# needs the viewer: run it with openroad -gui.
#
#   PICTURE_ODB=build/pewee_wfr/7_eco.odb PICTURE_FILE=runs/layout_spares.png \
#     openroad -gui -no_init -no_splash -exit scripts/spare_picture.tcl

if {![info exists ::env(PICTURE_ODB)] || ![file exists $::env(PICTURE_ODB)]} {
  puts "spare_picture: no database in PICTURE_ODB"
  exit 1
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {$count == 0} {
  puts "spare_picture: no spare cells in $::env(PICTURE_ODB)"
  exit 1
}

# cells and macros only, the spares highlighted over them
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Blockages/Routing Blockages/Placement Tracks/Pref {Tracks/Non Pref} } {
  lappend options -display_option [list $control false]
}
set die [$block getDieArea]
save_image -width 1400 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  {*}$options [file normalize $::env(PICTURE_FILE)]
puts "spare_picture: $count spare cells highlighted"
