# A metal-only revision around its spares, for the run records: the spares
# taken and the nets that the change file altered highlighted over the
# cells, with the other wires hidden. Highlighting needs the viewer: run it
# with openroad -gui.
#
#   PICTURE_ODB=build/pewee_wfr/8_clamped.odb PICTURE_ECO=clamped PICTURE_FILE=runs/layout_revision.png \
#     PICTURE_AREA="1650 1080 2150 1560" openroad -gui -no_init -no_splash -exit scripts/eco_picture.tcl

foreach name {PICTURE_ODB PICTURE_ECO PICTURE_FILE PICTURE_AREA} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_picture: $name is not set"
    exit 1
  }
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set reports [file dirname $::env(PICTURE_ODB)]/reports

# spares taken
set count 0
set channel [open $reports/8_$::env(PICTURE_ECO)_spares.txt]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  gui::highlight_inst [lindex $line 0] 0
  incr count
}
close $channel

# changed nets, not those only moved aside
set nets 0
set channel [open $reports/8_$::env(PICTURE_ECO)_nets.txt]
# names are taken as written, escaped brackets and all, so not as Tcl lists
foreach line [split [read $channel] "\n"] {
  set words [split $line " "]
  if {[lindex $words end] eq "changed" && ![string match spare_*_tie* [lindex $words 0]]} {
    gui::highlight_net [lindex $words 0] 1
    incr nets
  }
}
close $channel
if {$count == 0 || $nets == 0} {
  puts "eco_picture: no spare taken or no net changed in $reports"
  exit 1
}

set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Blockages/Routing Blockages/Placement Tracks/Pref {Tracks/Non Pref}} {
  lappend options -display_option [list $control false]
}
save_image -width 1000 -area $::env(PICTURE_AREA) {*}$options [file normalize $::env(PICTURE_FILE)]
puts "eco_picture: $count spares and $nets changed nets highlighted"
