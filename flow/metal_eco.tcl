source [file dirname [info script]]/common.tcl

set eco_name $::env(ECO_NAME)
set change_file $::env(ECO_CHANGES)
set start $::env(ECO_START)
set stem $build_dir/8_$eco_name

read_db $start
read_timing_libraries
set block [ord::get_db_block]
set route_args [list -output_drc $report_dir/8_${eco_name}_drc.rpt -drc_report_iter_step 5 -verbose 1]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 80 "metal eco: no instance $name"
  }
  return $inst
}

# a net by name, or as @INST/PIN for the net on that pin now
proc find_net {name} {
  if {[regexp {^@(.*)/([^/]+)$} $name -> inst_name term_name]} {
    set net [[[find_inst $inst_name] findITerm $term_name] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 79 "metal eco: $inst_name/$term_name has no net"
    }
    return $net
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 81 "metal eco: no net $name"
  }
  return $net
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare is free while every input sits on a spare tie cell and no output is connected
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie* [[[$net getFirstOutput] getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# PIN=NET words of a change line
proc spare_pins {assignments} {
  set pins [dict create]
  foreach assignment $assignments {
    lassign [split $assignment =] term_name net_name
    dict set pins $term_name [find_net $net_name]
  }
  return $pins
}

# A do-not-touch cell or net takes no new connection, so the flag is cleared
# for the change and set again after it.
proc take_spare {spare pins} {
  global used changed
  lappend used [$spare getName]
  $spare setDoNotTouch 0
  dict for {term_name net} $pins {
    set iterm [$spare findITerm $term_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 85 "metal eco: [[$spare getMaster] getName] has no pin $term_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      dict set changed [$old getName] $old
    }
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $touch
    dict set changed [$net getName] $net
  }
  $spare setDoNotTouch 1
  lassign [$spare getLocation] x y
  puts [format "metal eco: took %s (%s) at (%.2f, %.2f) um" [$spare getName] [[$spare getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the instances as they stand, to prove that none moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# changes
# net NAME                    a new net
# connect INST/PIN NET        a pin cut from its net and put on another
# gate FUNCTION PIN=NET ...   the nearest free spare of that function
# take SPARE PIN=NET ...      the free spare of that name
# A net may be given as @INST/PIN, the net on that pin at that line.
set changed [dict create]
set used {}
global_route -start_incremental
set channel [open $change_file]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      dict set changed [$net getName] $net
    }
    connect {
      lassign $words - pin net_name
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        utl::error FLW 82 "metal eco: $pin is not INSTANCE/PIN"
      }
      set iterm [[find_inst $inst_name] findITerm $term_name]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        $iterm disconnect
      }
      set net [find_net $net_name]
      set touch [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $touch
      dict set changed [$net getName] $net
    }
    gate {
      set function [lindex $words 1]
      set pins [spare_pins [lrange $words 2 end]]
      set points {}
      dict for {term_name net} $pins {
        foreach iterm [$net getITerms] {
          lappend points [place_of [$iterm getInst]]
        }
      }
      if {[llength $points] == 0} {
        utl::error FLW 83 "metal eco: the nets of the $function gate reach no cell, so it has no place"
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
      }
      set best {}
      foreach inst [$block getInsts] {
        if {![string match "spare_*_${function}_*" [$inst getName]] || [lsearch -exact $used [$inst getName]] >= 0
            || ![is_free $inst]} {
          continue
        }
        lassign [place_of $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $inst]
        }
      }
      if {$best eq {}} {
        utl::error FLW 84 "metal eco: no free spare $function"
      }
      take_spare [lindex $best 1] $pins
      puts [format "metal eco: %s %s, %.1f um from its pins" $function [[lindex $best 1] getName] \
        [ord::dbu_to_microns [expr {int([lindex $best 0])}]]]
    }
    take {
      set spare [find_inst [lindex $words 1]]
      if {![string match spare_* [$spare getName]] || [lsearch -exact $used [$spare getName]] >= 0
          || ![is_free $spare]} {
        utl::error FLW 90 "metal eco: [lindex $words 1] is no free spare"
      }
      take_spare $spare [spare_pins [lrange $words 2 end]]
    }
    default {
      utl::error FLW 86 "metal eco: unknown change [lindex $words 0] in $change_file"
    }
  }
}

# tie nets left without loads go, their tie cells stay
dict for {name net} $changed {
  if {[string match spare_*_tie* $name] && [llength [$net getITerms]] == 1} {
    dict unset changed $name
    odb::dbNet_destroy $net
  } elseif {[string match spare_*_tie* $name]} {
    $net setDoNotTouch 1
  }
}

# nets over the spares taken
# The cells just above and below a spare reach their pins on Metal2 tracks
# that cross the spare, and the router cannot move such a wire within its
# old guide (trial-1: two shorts at the outputs of both inverters). The
# nets of every other cell within two rows above or below a spare taken,
# across its width, are therefore routed again with the changed nets, and
# reported as moved aside.
set moved {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name $used {
  set box [[$block findInst $name] getBBox]
  set left [expr {[$box xMin] - [ord::microns_to_dbu 0.5]}]
  set right [expr {[$box xMax] + [ord::microns_to_dbu 0.5]}]
  set bottom [expr {[$box yMin] - 2 * $row_height}]
  set top [expr {[$box yMax] + 2 * $row_height}]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] <= $left || [$other xMin] >= $right || [$other yMax] <= $bottom || [$other yMin] >= $top} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [dict exists $changed [$net getName]]
          || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        continue
      }
      dict set changed [$net getName] $net
      lappend moved [$net getName]
    }
  }
}
set moved [lsort -unique $moved]
puts "metal eco: [llength $moved] nets of the cells beside the spares taken routed again: $moved"

# Cutting and remaking a pin's connection marks a net for the global router,
# which gives it a new guide, without changing the netlist.
foreach name $moved {
  set net [dict get $changed $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}

# routing of the changed nets
# Their old wires go, and the router routes them with every other wire in
# place, the clock trunks held as fixed.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
puts "metal eco: [dict size $changed] nets routed again"
global_route -end_incremental
set trunks [hold_trunk_wires [dict keys $changed]]
detailed_route {*}$route_args -droute_end_iter 3

# A wire over a spare's pin can leave the pin no access, and the router
# moves only the nets it routes, inside their old guides. The other nets in
# its violations therefore get new guides and are routed again as well, and
# are reported as moved aside. Cutting and remaking a pin's connection marks
# a net for the global router without changing it.
if {[detailed_route_num_drvs] > 0} {
  global_route -start_incremental
  foreach name [violation_nets $report_dir/8_${eco_name}_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name] || [$net isDoNotTouch]} {
      continue
    }
    set index [lsearch -exact $held $net]
    if {$index >= 0} {
      set_wire_type $net ROUTED
      set held [lreplace $held $index $index]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend moved $name
  }
  global_route -end_incremental
  puts "metal eco: [detailed_route_num_drvs] violations, [llength $moved] nets in them moved aside: $moved"
  detailed_route {*}$route_args
}
release_trunk_wires $trunks
foreach net $held {
  set_wire_type $net ROUTED
}

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0 || ![design_is_routed]} {
  write_db $stem.violations.odb
  utl::error FLW 87 "metal eco: $violations router violations, see $report_dir/8_${eco_name}_drc.rpt"
}

# An antenna is mended by a layer change in the change file, never by a diode.
set antennas [check_antennas -report_file $report_dir/8_${eco_name}_antennas.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  write_db $stem.violations.odb
  utl::error FLW 88 "metal eco: $antennas antenna violations, see $report_dir/8_${eco_name}_antennas.rpt"
}

# no cell placed, moved, sized or removed
set shifted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend shifted $name
  }
}
if {[llength $shifted] > 0 || [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 89 "metal eco: cells placed, moved or changed: [lrange $shifted 0 9]"
}

# records
set handle [open $report_dir/8_${eco_name}_spares.txt w]
puts $handle "# generated by flow/metal_eco.tcl: spare cells taken by $change_file"
foreach name $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $handle
set handle [open $report_dir/8_${eco_name}_nets.txt w]
puts $handle "# generated by flow/metal_eco.tcl: nets routed again for $change_file"
foreach name [lsort [dict keys $changed]] {
  if {[lsearch -exact $moved $name] < 0} {
    puts $handle "$name changed"
  }
}
foreach name [lsort -unique $moved] {
  puts $handle "$name moved aside"
}
close $handle

write_db $stem.odb
write_def $stem.def
write_verilog -remove_cells {sg13g2_fill_*} $stem.v

# timing on extracted parasitics, as sign-off scales them
extract_corner_parasitics $stem
read_constraints
report_stage_timing 8_$eco_name
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_${eco_name}_electrical.rpt
