yosys -import
package require json

set design $::env(DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out_dir $::env(BUILD_DIR)

# pads, and the cells the kit's flow platform bars
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# cells and macros as black boxes
read_liberty -lib -ignore_miss_dir -setattr blackbox $cell_lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_slang --top $design -G LANES=$::env(LANES) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# A register whose output wire is marked keep stays a register of its own.
# Equal copies of one register, such as reset_edge's second stages, would
# otherwise be merged back into one, since keep on a wire does not reach the
# flip-flop that drives it.
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} w:* %d

synth -top $design -flatten -noabc -run :fine
opt -purge
synth -top $design -flatten -noabc -run fine:check

# register cells take the name of the register they drive
yosys rename -wire -suffix _reg t:\$_*DFF*

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# delay-driven mapping for the combinational logic between registers
setundef -zero
abc -D $::env(ABC_DELAY_PS) -liberty $cell_lib {*}$dont_use_args \
  -script "+strash;dch -f;map {D} -B 0.9;topo;stime -c;upsize -c;dnsize -c;stime -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

tee -o $out_dir/reports/1_synth_check.rpt check -mapped
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# cell report
set liberty_args [list -liberty $cell_lib]
foreach macro $::env(SRAM_MACROS) {
  lappend liberty_args -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
tee -q -o $out_dir/reports/1_synth_stat.rpt stat {*}$liberty_args
set stat [json::json2dict [tee -q -s result.string stat -json {*}$liberty_args]]
set cells [dict get $stat design num_cells_by_type]
set areas [dict create]
foreach {flag lib} $liberty_args {
  set handle [open $lib]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set areas $cell $value
      set cell ""
    }
  }
  close $handle
}

set groups {buffer {sg13g2_buf_*} tie {sg13g2_tie*} macro {RM_IHPSG13_*} clock_gate {sg13g2_*lgcp_*} flop {sg13g2_*df*}}
set totals [dict create all 0 all_area 0.0]
foreach {group pattern} $groups {
  dict set totals $group 0
  dict set totals ${group}_area 0.0
}
foreach {type count} $cells {
  set area [expr {$count * [dict get $areas $type]}]
  dict incr totals all $count
  dict set totals all_area [expr {[dict get $totals all_area] + $area}]
  foreach {group pattern} $groups {
    if {[string match $pattern $type]} {
      dict incr totals $group $count
      dict set totals ${group}_area [expr {[dict get $totals ${group}_area] + $area}]
    }
  }
}

set report [open $out_dir/reports/1_synth_cells.rpt w]
set all [dict get $totals all]
set all_area [dict get $totals all_area]
set std_count [expr {$all - [dict get $totals macro]}]
set std_area [expr {$all_area - [dict get $totals macro_area]}]
set lean_count [expr {$std_count - [dict get $totals buffer] - [dict get $totals tie]}]
set lean_area [expr {$std_area - [dict get $totals buffer_area] - [dict get $totals tie_area]}]
puts $report [format "%-40s %8s %14s" "cells" "count" "area (um2)"]
puts $report [format "%-40s %8d %14.1f" "all, macros included" $all $all_area]
puts $report [format "%-40s %8d %14.1f" "macros" [dict get $totals macro] [dict get $totals macro_area]]
puts $report [format "%-40s %8d %14.1f" "standard cells" $std_count $std_area]
puts $report [format "%-40s %8d %14.1f" "standard cells without buffers and ties" $lean_count $lean_area]
puts $report [format "%-40s %8d %14.1f" "buffers" [dict get $totals buffer] [dict get $totals buffer_area]]
puts $report [format "%-40s %8d %14.1f" "tie cells" [dict get $totals tie] [dict get $totals tie_area]]
puts $report [format "%-40s %8d %14.1f" "flops" [dict get $totals flop] [dict get $totals flop_area]]
puts $report [format "%-40s %8d %14.1f" "clock gates" [dict get $totals clock_gate] [dict get $totals clock_gate_area]]
puts $report ""
foreach type [lsort [dict keys $cells]] {
  puts $report [format "%-40s %8d" $type [dict get $cells $type]]
}
close $report
