set chain_count 8
set ring_chain 7
set strip_height 30.0
set block [ord::get_db_block]

# scan flops of each clock
# Clock gates pass the clock on, so the gated partial sums fall to core_clk.
proc clock_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        continue
      }
      if {[$master findMTerm SCD] ne "NULL"} {
        if {$pin eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      if {[$master findMTerm GCLK] ne "NULL"} {
        if {$pin eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
        continue
      }
      set inputs 0
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          incr inputs
        } elseif {[$term isOutputSignal]} {
          lappend outputs $term
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $flops
}

set core_flops [clock_flops core_clk]
set ring_flops [clock_flops ring_clk]
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flop_count
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_flop_count} {
  utl::error FLW 30 "[llength $core_flops] core_clk and [llength $ring_flops] ring_clk flops of $scan_flop_count scan flops"
}

# placement order
# Flops are walked in horizontal strips, west to east and back, so that
# neighbours in a chain are neighbours on the die.
proc placement_order {flops} {
  global strip_height
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int([ord::dbu_to_microns $y] / $strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The first stage of a synchronizer or reset_edge (stage1), and the first of
# reset_catch (caught_n), which clears at once and is set by the clock.
proc first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [regexp {(^|\.)u_\w*(sync|rst)\w*\.(stage1|stages\[0\]|caught_n)_reg$} $name]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set ordered [placement_order $core_flops]
set per_chain [expr {double([llength $ordered]) / ($chain_count - 1)}]
set chains {}
for {set index 0} {$index < $chain_count - 1} {incr index} {
  set first [expr {round($index * $per_chain)}]
  set last [expr {round(($index + 1) * $per_chain) - 1}]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [placement_order $ring_flops]

# Each chain ends at the flop nearer its scan_out pin. A synchronizer's first
# stage may sample a metastable value, so it never ends a chain.
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set pin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[distance [lindex $chain 0] $pin_x $pin_y] < [distance [lindex $chain end] $pin_x $pin_y]} {
    set chain [lreverse $chain]
  }
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position > 0 && [first_stage [lindex $chain $position]]} {
    incr position -1
  }
  if {$position != $last} {
    set moved [lindex $chain $position]
    lset chain $position [lindex $chain $last]
    lset chain $last $moved
  }
  lset chains $index $chain
}

# stitching
set scan_enable [[$block findBTerm scan_en] getNet]
proc net_of {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

for {set index 0} {$index < $chain_count} {incr index} {
  set net [net_of $block "scan_in\[$index\]"]
  set position 0
  foreach inst [lindex $chains $index] {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $net
    }
    incr position
  }

  # The RTL ties scan_out low. The tie goes, and the last Q drives the port.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        utl::error FLW 32 "scan_out\[$index\] is driven by [$inst getName], not a tie cell"
      }
      $iterm disconnect
      set loads 0
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# chain report
set handle [open $report_dir/5_place_scan_chains.rpt w]
puts $handle "# generated by flow/scan.tcl: chain, clock, length, then the flops from scan_in to scan_out"
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set clock [expr {$index == $ring_chain ? "ring_clk" : "core_clk"}]
  puts $handle "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain {
    puts $handle "  [string map {\\ ""} [$inst getName]]"
  }
  puts "scan chain $index: [llength $chain] flops on $clock"
}
close $handle
