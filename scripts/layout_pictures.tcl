# Layout pictures of a routed database for the run records: the whole block,
# and a close-up of one clock gate with the clock wires around it (signal
# wires hidden) and the reserved Metal4 tracks, drawn as routing blockages.
# Highlighting needs the viewer: run it with openroad -gui.
#
#   PICTURE_ODB=build/pewee_wfr/7_eco.odb PICTURE_DIR=runs \
#     openroad -gui -no_init -no_splash -exit scripts/layout_pictures.tcl
#
# PICTURE_NET names the gated clock net whose gate is shown, as the database
# spells it (brackets escaped); PICTURE_STEM
# sets the file names (layout_STEM.png, trunk_pins_STEM.png).

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [env_or PICTURE_ODB ""]
set folder [env_or PICTURE_DIR runs]
set stem [env_or PICTURE_STEM final]
set net_name [env_or PICTURE_NET {u_lane_gen\[0\].u_lane.g_entry\[9\].g_slice\[2\].gated_clk}]
set half_um 12

if {$database eq "" || ![file exists $database]} {
  puts "layout_pictures: no database in PICTURE_ODB ('$database')"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# whole block, without the grid, tracks and blockages
set die [$block getDieArea]
set options {}
foreach control {Blockages/Routing Blockages/Placement Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 700 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  {*}$options [file normalize $folder/layout_$stem.png]

# one clock gate: the driver of the named gated clock net
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "layout_pictures: no net $net_name"
  exit 1
}
set gate NULL
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "NULL"} {
  puts "layout_pictures: net $net_name has no driver"
  exit 1
}
set box [$gate getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set area [list [expr {$x - $half_um}] [expr {$y - $half_um}] [expr {$x + $half_um}] [expr {$y + $half_um}]]
set options {}
foreach control {Blockages/Placement Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground Nets/Signal} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list Blockages/Routing true]
# the gated clock net and the net into the gate's clock pin, highlighted
set clock_in NULL
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm isClocked] == 0 && [$iterm getNet] ne "NULL"} {
    set input_net [$iterm getNet]
    if {[$input_net getSigType] eq "CLOCK" || [$input_net getNonDefaultRule] ne "NULL"} {
      set clock_in $input_net
    }
  }
}
gui::highlight_net [$net getName] 0
if {$clock_in ne "NULL"} {
  gui::highlight_net [$clock_in getName] 1
}
save_image -width 900 -area $area {*}$options [file normalize $folder/trunk_pins_$stem.png]
puts "layout_pictures: [$gate getName] ([[$gate getMaster] getName]) at $x $y um, area $area"
