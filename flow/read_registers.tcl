# read registers at the macros' read-data pins
# At 8.70 ns a macro's read leaves no room for a wire or a repeater between
# its data pin and the register that takes it (doc/plan.rst, The 115 MHz
# grade). After global placement, each register whose D pin is on a macro's
# read-data net is put just outside the macro's pin edge, under its pin, in
# one of two rows by bit so that neighbours do not overlap; legalization then
# moves it to the nearest free site. Called before scan stitching, which
# orders the chains by location.
proc read_register_targets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^[AB]_DOUT\[(\d+)\]$} $pin -> bit]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      # the pin edge: pins lie on the macro's south or north edge
      set south [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getInst] eq $inst} {
          continue
        }
        set flop [$load getInst]
        if {![[$flop getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
          continue
        }
        set width [[$flop getMaster] getWidth]
        set rows [expr {1 + $bit % 2}]
        if {$south} {
          set fy [expr {[$box yMin] - $rows * $row_height}]
        } else {
          set fy [expr {[$box yMax] + ($rows - 1) * $row_height}]
        }
        lappend targets [list $flop [expr {$x - $width / 2}] $fy [$inst getName] $pin]
      }
    }
  }
  return $targets
}

proc place_read_registers {} {
  set targets [read_register_targets]
  if {[llength $targets] == 0} {
    utl::error FLW 60 "no register takes a macro's read data"
  }
  foreach target $targets {
    lassign $target flop x y
    $flop setLocation [expr {int($x)}] [expr {int($y)}]
    $flop setPlacementStatus PLACED
  }
  utl::info FLW 61 "[llength $targets] read registers moved to their macros' data pins"
  return $targets
}

# After legalization: the distance of each read register from its pin, in um,
# and an error above the bound.
proc check_read_registers {bound} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set count 0
  foreach target [read_register_targets] {
    lassign $target flop
    set macro [$block findInst [lindex $target 3]]
    set pin [$macro findITerm [lindex $target 4]]
    lassign [$pin getAvgXY] ok px py
    set d [$flop findITerm D]
    lassign [$d getAvgXY] ok dx dy
    set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    incr count
  }
  utl::info FLW 62 "read registers: $count, farthest D pin [format %.1f $worst] um from its macro pin"
  if {$worst > $bound} {
    utl::error FLW 63 "a read register lies [format %.1f $worst] um from its macro pin, over $bound um"
  }
}
