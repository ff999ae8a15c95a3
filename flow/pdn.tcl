source [file dirname [info script]]/common.tcl

# straps, in um
set top_width 2.2
set top_pitch 76.8
set top_pair_offset 38.4
set metal5_width 2.0

load_stage 3_rules.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps
# Their centres fall midway between two reserved Metal4 tracks, and the via
# stacks under them have one cut column, so the stack's Metal4 level stays
# clear of both bands. The pitch and the VDD to VSS distance are multiples of
# the reserved track pitch, so every strap sees the same track phase.
set reserved_first [ord::dbu_to_microns [[odb::dbIntProperty_find $block reserved_metal4_first] getValue]]
set reserved_pitch [ord::dbu_to_microns [[odb::dbIntProperty_find $block reserved_metal4_pitch] getValue]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set first_centre [expr {$reserved_first + 10 * $reserved_pitch + $reserved_pitch / 2.0}]
set top_offset [expr {$first_centre - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -spacing [expr {$top_pair_offset - $top_width}] -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# pdngen drops every via stack that comes near a routing obstruction, so the
# reserved-track blockages are lifted while the grid is built, then restored
# and checked against the grid below.
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {![$obstruction isSystemReserved] && [$box getTechLayer] eq [$tech findLayer Metal4]} {
    lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

set metal4 [$tech findLayer Metal4]
foreach box $reserved_boxes {
  odb::dbObstruction_create $block $metal4 {*}$box
}

# strap phase check
set misplaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set phase [expr {fmod($centre - $reserved_first, $reserved_pitch)}]
      if {abs($phase - $reserved_pitch / 2.0) > 0.001} {
        incr misplaced
      }
    }
  }
}
if {$misplaced > 0} {
  utl::error FLW 10 "$misplaced TopMetal1 straps are off the reserved track phase"
}

# Metal5 straps
# These are drawn here rather than by pdngen, whose channel repair does not
# finish once Metal5 straps cross the macros. Each strap spans the L at its
# height and meets the TopMetal1 straps of its net with two TopVia1 cuts.
# The via stacks from TopMetal1 down to the rails have Metal5 pads, so every
# strap is centred between two rails and the pitch is a whole number of rows,
# which keeps each strap clear of the other net's pads.
set core_box [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_top [ord::dbu_to_microns [$core_box yMax]]
set notch_x [ord::dbu_to_microns [[odb::dbIntProperty_find $block core_notch_x] getValue]]
set notch_y [ord::dbu_to_microns [[odb::dbIntProperty_find $block core_notch_y] getValue]]
set metal5 [$tech findLayer Metal5]
set top_via [$tech findVia TopVia1EWNS]
set top_via_pitch 1.26
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set metal5_pitch [expr {16 * $row_height}]
set metal5_pair_offset [expr {8 * $row_height}]
set metal5_first [expr {5.5 * $row_height - $metal5_width / 2.0}]
set metal5_count 0
foreach net_name {VDD VSS} offset [list 0.0 $metal5_pair_offset] {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set straps {}
  foreach existing [$net getSWires] {
    foreach box [$existing getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps $box
      }
    }
  }
  for {set y [expr {$core_bottom + $metal5_first + $offset}]} {$y + $metal5_width <= $core_top} {set y [expr {$y + $metal5_pitch}]} {
    set left [expr {$y >= $notch_y ? $core_left : $notch_x}]
    odb::dbSBox_create $swire $metal5 [ord::microns_to_dbu $left] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu $core_right] [ord::microns_to_dbu [expr {$y + $metal5_width}]] STRIPE
    incr metal5_count
    set centre [expr {$y + $metal5_width / 2.0}]
    foreach strap $straps {
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      if {[ord::dbu_to_microns $x] < $left || [$strap yMin] > [ord::microns_to_dbu $y] || \
            [$strap yMax] < [ord::microns_to_dbu [expr {$y + $metal5_width}]]} {
        continue
      }
      foreach shift [list [expr {-$top_via_pitch / 2.0}] [expr {$top_via_pitch / 2.0}]] {
        odb::dbSBox_create $swire $top_via $x [ord::microns_to_dbu [expr {$centre + $shift}]] STRIPE
      }
    }
  }
}
puts "Metal5 straps: $metal5_count"

# Metal5 clearance check
set metal5_spacing [$metal5 getSpacing]
set metal5_shapes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $metal5} {
            dict lappend metal5_shapes $net_name [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
              [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5 && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend metal5_shapes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap]
      }
    }
  }
}
set clashes 0
foreach net_name {VDD VSS} other {VSS VDD} {
  foreach strap [dict get $metal5_shapes $net_name] {
    if {[lindex $strap 4] ne "strap"} {
      continue
    }
    lassign $strap x1 y1 x2 y2
    foreach shape [dict get $metal5_shapes $other] {
      lassign $shape a1 b1 a2 b2
      if {$a1 < $x2 + $metal5_spacing && $a2 > $x1 - $metal5_spacing && \
            $b1 < $y2 + $metal5_spacing && $b2 > $y1 - $metal5_spacing} {
        incr clashes
      }
    }
  }
}
if {$clashes > 0} {
  utl::error FLW 13 "$clashes Metal5 shapes of one supply lie within spacing of the other supply's Metal5 straps"
}

# SRAM supply pins
# Each Metal4 supply pin is joined to the Metal5 straps that cross it with
# single-cut Via4s on the Metal4 tracks that are not reserved, so no cut and no
# via landing lies in a reserved band.
set via4 [$tech findVia Via4_YX]
set track_step [expr {$reserved_pitch / 4.0}]
set cut_pitch 0.48
set cut_margin 0.15
set cuts [dict create]
proc pin_in_die {inst geometry} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2}
    MY {lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2}
    R180 {lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2}
    default {utl::error FLW 12 "[$inst getName] has an orientation that the grid does not handle"}
  }
  return [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $metal5} {
          lappend straps $box
        }
      }
    }
    set swire [lindex [$net getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $metal4} {
          continue
        }
        lassign [pin_in_die $inst $geometry] pin_x1 pin_y1 pin_x2 pin_y2
        set pin_left [ord::dbu_to_microns $pin_x1]
        set pin_right [ord::dbu_to_microns $pin_x2]
        foreach strap $straps {
          if {[$strap xMin] > $pin_x1 || [$strap xMax] < $pin_x2 || [$strap yMax] < $pin_y1 || [$strap yMin] > $pin_y2} {
            continue
          }
          set strap_bottom [ord::dbu_to_microns [$strap yMin]]
          set strap_top [ord::dbu_to_microns [$strap yMax]]
          set track [expr {$reserved_first + ceil(($pin_left + $cut_margin - $reserved_first) / $track_step) * $track_step}]
          for {} {$track <= $pin_right - $cut_margin} {set track [expr {$track + $track_step}]} {
            set index [expr {round(($track - $reserved_first) / $track_step)}]
            if {$index % 4 == 0} {
              continue
            }
            for {set y [expr {$strap_bottom + $cut_margin}]} {$y <= $strap_top - $cut_margin} {set y [expr {$y + $cut_pitch}]} {
              set x [ord::microns_to_dbu $track]
              set y_dbu [ord::microns_to_dbu $y]
              if {![dict exists $cuts $x,$y_dbu]} {
                odb::dbSBox_create $swire $via4 $x $y_dbu STRIPE
                dict set cuts $x,$y_dbu 1
              }
            }
          }
        }
      }
    }
  }
}
puts "SRAM supply pins: [dict size $cuts] Via4 cuts"

# reserved band check
# A band is the reserved track with its wire width and spacing on each side.
set band_half [expr {[ord::dbu_to_microns [$metal4 getWidth]] / 2.0 + [ord::dbu_to_microns [$metal4 getSpacing]]}]
set band_layers {Via3 Metal4 Via4}
set intrusions 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set x [$box getViaXY]
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] in $band_layers} {
            lappend shapes [list [expr {[lindex $x 0] + [$via_box xMin]}] [expr {[lindex $x 0] + [$via_box xMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $band_layers} {
        lappend shapes [list [$box xMin] [$box xMax]]
      }
      foreach shape $shapes {
        lassign $shape left right
        set left [ord::dbu_to_microns $left]
        set right [ord::dbu_to_microns $right]
        set nearest [expr {$reserved_first + round(($left + $right) / 2.0 / $reserved_pitch - $reserved_first / $reserved_pitch) * $reserved_pitch}]
        foreach band [list [expr {$nearest - $reserved_pitch}] $nearest [expr {$nearest + $reserved_pitch}]] {
          if {$left < $band + $band_half && $right > $band - $band_half} {
            incr intrusions
            break
          }
        }
      }
    }
  }
}
if {$intrusions > 0} {
  utl::error FLW 11 "$intrusions grid shapes on Metal4 or its vias lie in reserved bands"
}

write_stage 4_pdn.odb
