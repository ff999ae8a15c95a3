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

# Moves each antenna diode on the given nets whose signal pin's centre stands
# less than 0.6 um from a reserved Metal4 track's centre (the band is 0.62 um
# wide) along its row by up to 48 sites, or into a row up to two rows away, to
# the nearest free place where it stands 0.6 um or more from each, and fixes
# it there. Free means inside a row, clear of macros and of every other cell,
# with a site between it and a padded cell. A diode with no such place stays,
# with a warning, and the router and scripts/check_rules.py judge it. Returns
# the number moved.
proc clear_trunk_diodes {nets} {
  set block [ord::get_db_block]
  set reserved_first [[odb::dbIntProperty_find $block reserved_metal4_first] getValue]
  set reserved_pitch [[odb::dbIntProperty_find $block reserved_metal4_pitch] getValue]
  set clearance [ord::microns_to_dbu 0.6]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set padded [[odb::dbStringProperty_find $block padded_masters] getValue]
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set flipped {R0 MX MX R0 MY R180 R180 MY}

  set moved 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        continue
      }
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      set phase [expr {($pin_x - $reserved_first) % $reserved_pitch}]
      if {min($phase, $reserved_pitch - $phase) >= $clearance} {
        continue
      }

      # the cells of this row and the two on either side
      set near {}
      foreach other [$block getInsts] {
        if {$other eq $inst} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMax] > [$box yMin] - 2 * $height && [$other_box yMin] < [$box yMax] + 2 * $height
            && [$other_box xMax] > [$box xMin] - 50 * $site && [$other_box xMin] < [$box xMax] + 50 * $site} {
          set gap [expr {[lsearch -exact $padded [[$other getMaster] getName]] >= 0 ? $site : 0}]
          lappend near [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax] $gap]
        }
      }

      set best {}
      foreach row_step {0 -1 1 -2 2} {
        for {set step 1} {$step <= 96} {incr step} {
          set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
          set offset [expr {$shift * $site}]
          set phase [expr {($pin_x + $offset - $reserved_first) % $reserved_pitch}]
          if {min($phase, $reserved_pitch - $phase) < $clearance} {
            continue
          }
          set x1 [expr {[$box xMin] + $offset}]
          set x2 [expr {$x1 + $width}]
          set y1 [expr {[$box yMin] + $row_step * $height}]
          set y2 [expr {$y1 + $height}]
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
          foreach other $near {
            lassign $other a1 b1 a2 b2 gap
            if {$x1 < $a2 + $gap && $x2 + $gap > $a1 && $y1 < $b2 && $y2 > $b1} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set best [list $row_step $x1 $y1]
            break
          }
        }
        if {$best ne {}} {
          break
        }
      }
      if {$best eq {}} {
        utl::warn FLW 65 "diode [$inst getName] of trunk net [$net getName] has no free place clear of the reserved tracks and stays"
        continue
      }
      lassign $best row_step x1 y1
      set shift_um [ord::dbu_to_microns [expr {$x1 - [$box xMin]}]]
      if {$row_step % 2 != 0} {
        $inst setOrient [dict get $flipped [$inst getOrient]]
      }
      $inst setLocation $x1 $y1
      $inst setPlacementStatus FIRM
      puts "trunk diode moved: [$inst getName] of [$net getName] by $shift_um um and $row_step rows"
      incr moved
    }
  }
  return $moved
}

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
set trunk_nets {}
set guides {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr trunk_count
    lappend trunk_nets $net
    continue
  }
  foreach guide [$net getGuides] {
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
}
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set trunk_args [list -output_drc $report_dir/6_2_grt_trunk_drc.rpt -droute_end_iter 10 -verbose 1]
detailed_route {*}$trunk_args

# trunk antennas
# The routing stage holds the trunk wires, and a trunk net that its antenna
# rounds gave a diode lost its wire there and was not routed again in that
# session (dev run g10: two trunk nets left open with no router violation).
# The trunk nets' antennas are therefore repaired here, while they are the
# only nets with wires: diodes as in the routing stage, each moved clear of
# the reserved tracks (clear_trunk_diodes), and the changed nets routed again
# by this pass. In g10 a diode whose pin stood 0.25 um from a reserved
# track's centre left a Metal4 spacing violation against it on Metal4 and
# Metal5 alone, and one moved 0.73 um from it was reached cleanly.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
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
  puts "trunk antenna round $antenna_rounds: [clear_trunk_diodes $trunk_nets] diodes moved clear of the reserved tracks"
  global_connect
  detailed_route {*}$trunk_args
}
puts "trunk antennas: [check_antennas -report_file $report_dir/6_2_grt_trunk_antennas.rpt] nets over the rule after $antenna_rounds rounds"

foreach entry $guides {
  lassign $entry net layer via_layer box congested jumper connected
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $connected
}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
puts "clock trunk: $trunk_count nets detail-routed on Metal4 and Metal5"

write_stage 6_2_grt.odb
