source [file dirname [info script]]/common.tcl

set hold_margin 0.06

load_stage 5_place.odb
read_constraints
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# clock tree
# The kit's fanout limit of 8 binds clock nets too, so a leaf cluster holds
# eight sinks at most. The gated partial sums get small trees of their own
# below their gates, which keeps them within the skew of the free registers.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load -repair_clock_nets
puts "clock tree: [split_mixed_clock_nets sg13g2_buf_8] register groups moved off trunk nets"

# clock fanout
# The tree builder can leave more loads on a clock net than the kit's fanout
# limit of 8, at the ring_clk root for one. Such loads are split, in order
# along x, into groups behind new buffers.
set max_fanout 8
set trunk [clock_trunk_nets]
set clock_nets $trunk
foreach net $trunk {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }
}
set groups 0
foreach net [lsort -unique $clock_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set group_count [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $group_count} {incr group} {
    set pins {}
    set x 0
    set y 0
    foreach load [lrange $loads [expr {$group * [llength $loads] / $group_count}] \
                    [expr {($group + 1) * [llength $loads] / $group_count - 1}]] {
      lassign $load load_x load_y iterm
      lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"]
      incr x $load_x
      incr y $load_y
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
      -buffer_name clock_fanout_$groups -net_name clock_fanout_$groups
    incr groups
  }
}
puts "clock tree: $groups buffers added for fanout"
detailed_placement

# propagated clocks, and port budgets from the mean arrival
set ::clock_tree_built 1
read_constraints
puts "clock trunk: [apply_clock_trunk_rule] nets with the clock_trunk rule"

# timing repair at both corners
# The SRAM inputs need up to 0.85 ns of hold, which only delay cells give.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# legalization
detailed_placement

# trunk cells under open tracks
# With double spacing a trunk wire fits only on the middle one of the three
# Metal4 tracks between two reserved tracks, and the routing stage routes the
# trunks with Metal4 as their lowest layer, so each trunk pin is reached by a
# straight via stack. Every cell on a trunk net is therefore moved along its
# row by up to 12 sites, or into a neighbouring row, until each of its trunk
# pins holds a via position on such a track, and is fixed there so that later
# legalization and the ECO keep it in place.
set block [ord::get_db_block]
set reserved_first [[odb::dbIntProperty_find $block reserved_metal4_first] getValue]
set reserved_pitch [[odb::dbIntProperty_find $block reserved_metal4_pitch] getValue]
set open_track [expr {$reserved_first + $reserved_pitch / 2}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach via_box [[[ord::get_db_tech] findVia Via1_XX] getBoxes] {
  if {[[$via_box getTechLayer] getName] eq "Metal1"} {
    set pad_half_width [$via_box xMax]
    set pad_half_height [$via_box yMax]
  }
}

set trunk_pins [dict create]
foreach net [clock_trunk_nets] {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend trunk_pins [$iterm getInst] $iterm
    }
  }
}

set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set padded [[odb::dbStringProperty_find $block padded_masters] getValue]
set moves {}
foreach row_step {0 -1 1} {
  lappend moves [list $row_step 0]
  for {set shift 1} {$shift <= 12} {incr shift} {
    lappend moves [list $row_step -$shift] [list $row_step $shift]
  }
}
set flipped {R0 MX MX R0 MY R180 R180 MY}
set moved 0
set aligned 0
set stuck {}
dict for {inst iterms} $trunk_pins {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set gap [expr {[lsearch -exact $padded [[$inst getMaster] getName]] >= 0 ? $site : 0}]

  # via positions of each pin, on the site grid, at the present location
  set pin_positions {}
  foreach iterm $iterms {
    set positions {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal1"} {
          continue
        }
        lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] x1 y1 x2 y2
        if {[$inst getOrient] in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        foreach {half_x half_y} [list $pad_half_width $pad_half_height $pad_half_height $pad_half_width] {
          if {$y2 - $y1 < 2 * $half_y} {
            continue
          }
          set x [expr {int(ceil(double([$box xMin] + $x1 + $half_x) / $site)) * $site}]
          for {} {$x <= [$box xMin] + $x2 - $half_x} {incr x $site} {
            lappend positions $x
          }
        }
      }
    }
    lappend pin_positions [lsort -unique -integer $positions]
  }

  set placed 0
  foreach move $moves {
    lassign $move row_step shift
    set offset [expr {$shift * $site}]
    set fits 1
    foreach positions $pin_positions {
      set found 0
      foreach x $positions {
        if {($x + $offset - $open_track) % $reserved_pitch == 0} {
          set found 1
          break
        }
      }
      if {!$found} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }

    # inside a row, clear of macros and of the cells already fixed, padding included
    set x1 [expr {[$box xMin] + $offset}]
    set x2 [expr {$x1 + $width}]
    set y1 [expr {[$box yMin] + $row_step * $height}]
    set inside 0
    foreach span [expr {[dict exists $row_spans $y1] ? [dict get $row_spans $y1] : {}}] {
      if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set clear 1
    foreach macro [dict get $taken macros] {
      lassign $macro a1 b1 a2 b2
      if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y1 + $height > $b1} {
        set clear 0
      }
    }
    if {[dict exists $taken $y1]} {
      foreach span [dict get $taken $y1] {
        lassign $span a1 a2 other_gap
        set space [expr {max($gap, $other_gap)}]
        if {$x1 < $a2 + $space && $x2 + $space > $a1} {
          set clear 0
        }
      }
    }
    if {!$clear} {
      continue
    }

    if {$row_step != 0} {
      $inst setOrient [dict get $flipped [$inst getOrient]]
    }
    if {$shift != 0 || $row_step != 0} {
      $inst setLocation $x1 $y1
      incr moved
    }
    $inst setPlacementStatus FIRM
    dict lappend taken $y1 [list $x1 $x2 $gap]
    incr aligned
    set placed 1
    break
  }
  if {!$placed} {
    lappend stuck [$inst getName]
  }
}
puts "trunk cells: $aligned fixed under open tracks, $moved of them moved"
if {[llength $stuck] > 0} {
  utl::warn FLW 23 "[llength $stuck] trunk cells have no open track within 12 sites in their own or a neighbouring row: [lrange $stuck 0 9]"
}
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
report_stage_timing 6_1_cts
report_clock_skew -setup -corner slow -digits 3 > $report_dir/6_1_cts_clock.rpt
report_clock_skew -hold -corner fast -digits 3 >> $report_dir/6_1_cts_clock.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_1_cts_electrical.rpt

write_stage 6_1_cts.odb
