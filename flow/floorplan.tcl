source [file dirname [info script]]/common.tcl

# outline, in um
set die_width 3075.0
set die_height 1875.0
set core_margin_x 9.6
set core_margin_y 7.56
set site_width 0.48
set row_height 3.78
set macro_spacing 40.0
set macro_halo_x 20.0
set macro_halo_y 4.8
set channel_mouth 30.0

read_views
read_timing_libraries
read_verilog $build_dir/1_synth.v
link_design $design
apply_dont_use

# L outline
# The notch is snapped so that its edges fall on the row and reserved-track
# grids, which keeps one site, row and track phase in both arms.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set notch_x [snap [expr {$die_width / 3.0}] 1.92]
set notch_y [snap [expr {$die_height / 2.0}] $row_height]
set die_polygon [list $notch_x 0 $die_width 0 $die_width $die_height 0 $die_height 0 $notch_y $notch_x $notch_y]

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x + $core_margin_x}]
set core_notch_y [expr {$notch_y + $core_margin_y}]
set core_polygon [list $core_notch_x $core_bottom $core_right $core_bottom $core_right $core_top \
  $core_left $core_top $core_left $core_notch_y $core_notch_x $core_notch_y]

set block [ord::get_db_block]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite

# rows end on whole sites, so the usable core can stop short of the polygon
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
odb::dbIntProperty_create $block core_notch_x [ord::microns_to_dbu $core_notch_x]
odb::dbIntProperty_create $block core_notch_y [ord::microns_to_dbu $core_notch_y]

# tracks
# Metal1 to Metal5 follow the cells' own grid rather than the technology pitches.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# netlist clean-up
remove_buffers
repair_tie_fanout -separation 20 -max_fanout 8 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 20 -max_fanout 8 [get_lib_pins */sg13g2_tiehi/L_HI]

# macros
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc place_at {inst x y orient} {
  global core_left core_bottom site_width row_height
  set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
  set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The macros' pins lie on their south edge in R0.

# background map at the north edge of the north-west arm, pins south
set background [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
lassign [macro_size [lindex $background 0]] width height
set background_box [place_at [lindex $background 0] $core_left [expr {$core_top - $height}] R0]

# matrix banks ordered by lane, then bank
proc bank_key {inst} {
  if {![regexp {u_lane_gen\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 3 "no lane number in [$inst getName]"
  }
  set bank 0
  regexp {u_bank(\d+)} [$inst getName] -> bank
  return [format "%03d%03d" $lane $bank]
}
set keyed {}
foreach inst [macros_of RM_IHPSG13_1P_1024x32_c2_bm_bist] {
  lappend keyed [list [bank_key $inst] $inst]
}
set banks {}
foreach pair [lsort -index 0 $keyed] {
  lappend banks [lindex $pair 1]
}

# first half four abreast along the north edge, pins south; second half
# along the south edge mirrored so that their pins face north. Columns are laid
# from the east edge westward, and snapping moves each one west, so no gap
# falls below the spacing.
set per_strip [expr {[llength $banks] / 2}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set columns {}
set x [expr {$core_right - $bank_width}]
for {set column 0} {$column < $per_strip} {incr column} {
  set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
  set columns [linsert $columns 0 $x]
  set x [expr {$x - $macro_spacing - $bank_width}]
}
set strip_left [lindex $columns 0]
set strip_width [expr {$core_right - $strip_left}]
set bank_boxes {}
for {set index 0} {$index < [llength $banks]} {incr index} {
  set x [lindex $columns [expr {$index % $per_strip}]]
  if {$index < $per_strip} {
    set box [place_at [lindex $banks $index] $x [expr {$core_top - $bank_height}] R0]
  } else {
    set box [place_at [lindex $banks $index] $x $core_bottom MX]
  }
  lappend bank_boxes $box
}
set north_bottom [lindex [lindex $bank_boxes 0] 1]
set south_top [lindex [lindex $bank_boxes end] 3]

# state RAM centred between the strips, mirrored so that its pins face north
# toward the integrator, which the walk pulls up between the lanes' channels
set state [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
lassign [macro_size [lindex $state 0]] width height
set x [expr {$strip_left + ($strip_width - $width) / 2.0}]
set y [expr {($north_bottom + $south_top - $height) / 2.0}]
place_at [lindex $state 0] $x $y MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 1 "macro [$inst getName] was not placed"
  }
}

# halos and channel mouths
# The side halo is half the macro spacing, so the channels between banks hold
# no rows at all and the pin edges keep a narrow halo. Soft blockages keep the
# global placer out of the mouths of those channels.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}
for {set index 0} {$index < [llength $banks]} {incr index} {
  if {$index % $per_strip == $per_strip - 1} {
    continue
  }
  lassign [lindex $bank_boxes $index] left bottom right top
  set next_left [lindex [lindex $bank_boxes [expr {$index + 1}]] 0]
  if {$index < $per_strip} {
    soft_blockage [expr {$right - $macro_halo_x}] [expr {$bottom - $channel_mouth}] \
      [expr {$next_left + $macro_halo_x}] $bottom
  } else {
    soft_blockage [expr {$right - $macro_halo_x}] $top \
      [expr {$next_left + $macro_halo_x}] [expr {$top + $channel_mouth}]
  }
}

# pins
# Each group is placed in interface order along its edge. Edges that run east
# to west take Metal2 pins, edges that run north to south take Metal3 pins.
set pin_length 1.0
set pin_rows {}
proc place_group {ports edge start step} {
  global die_width die_height notch_y pin_length pin_rows core_left
  set position $start
  set index 0
  foreach port $ports {
    switch $edge {
      north {
        set layer Metal2
        set x [snap $position 0.48]
        set y [expr {$die_height - $pin_length / 2.0}]
        set size [list 0.2 $pin_length]
      }
      notch {
        set layer Metal2
        set x [snap $position 0.48]
        set y [expr {$notch_y + $pin_length / 2.0}]
        set size [list 0.2 $pin_length]
      }
      east {
        set layer Metal3
        set x [expr {$die_width - $pin_length / 2.0}]
        set y [snap $position 0.42]
        set size [list $pin_length 0.2]
      }
    }
    # A clock pin stands under the middle one of the three open Metal4
    # tracks between two reserved ones (every fourth track from the core's
    # left edge), so that its trunk rises straight to Metal4.
    if {$port in {core_clk ring_clk}} {
      set open_track [expr {$core_left + 0.96}]
      set x [expr {$open_track + round(($x - $open_track) / 1.92) * 1.92}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -placed_status
    lappend pin_rows [list $port $edge $index $layer $x $y]
    set position [expr {$position + $step}]
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# camera and core clock on the north edge of the notch, the clock at its inner corner
set pin_pitch 9.6
set camera [concat core_clk core_rst_n px_valid px_sof px_sol [bus px_data 24]]
place_group $camera notch [expr {$notch_x - 2.0 * $pin_pitch}] -$pin_pitch

# mirror and tip-tilt on the east edge between the strips
set mirror [concat dm_valid [bus dm_index 7] [bus dm_cmd 14] dm_last tt_valid [bus tt_x 14] [bus tt_y 14]]
set span [expr {([llength $mirror] - 1) * $pin_pitch}]
place_group $mirror east [expr {($north_bottom + $south_top - $span) / 2.0}] $pin_pitch

# ring and test on the north edge between the background map and lane 0
set ring [concat ring_clk ring_rst_n ring_in_start [bus ring_in_data 16] ring_out_start [bus ring_out_data 16] \
  scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set gap_left [lindex $background_box 2]
set gap_right $strip_left
set ring_pitch [snap [expr {($gap_right - $gap_left - 2.0 * $macro_spacing) / ([llength $ring] - 1)}] 0.48]
set ring_pitch [expr {min($ring_pitch, $pin_pitch)}]
set span [expr {([llength $ring] - 1) * $ring_pitch}]
place_group $ring north [expr {($gap_left + $gap_right - $span) / 2.0}] $ring_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 2 "ports without a pin: $unplaced"
}

set handle [open $build_dir/${design}_pins.txt w]
puts $handle "# generated by flow/floorplan.tcl: port, edge, index along the edge, layer, x and y in um"
foreach row $pin_rows {
  puts $handle [format "%-20s %-6s %3d %-7s %9.3f %9.3f" {*}$row]
}
close $handle

# scan flops
# Replacement must come before the power grid, on which scan_replace fails.
scan_replace

# utilization of the L
# report_design_area divides by the core's bounding box, which includes the notch.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - \
  ($core_notch_x - $core_left) * ($core_notch_y - $core_bottom)}]
set utilization [format "utilization of the core L: %.1f%% (%.3f mm2 of cells and macros over %.3f mm2)" \
  [expr {100.0 * $cell_area / $core_area}] [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}]]
puts $utilization
set handle [open $report_dir/2_floorplan_utilization.rpt w]
puts $handle $utilization
close $handle

write_stage 2_floorplan.odb
