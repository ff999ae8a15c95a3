# read path budget of each SRAM macro at the slow corner, with no wire
# sta -no_init -exit scripts/sram_read_budget.tcl
# Builds a netlist of its own, in a scratch folder: each macro's read-data pin
# drives the D pin of one sg13g2_sdfrbpq_1, macro and register clocked from
# one port with an ideal clock at the core period, the sign-off derates
# (5% late, 5% early) and 0.3 ns of setup uncertainty, the clock slew set
# on the ideal clock. Reports the clock-to-output, the register's setup and the
# slack of the worst data bit at each clock slew: what a read path keeps
# before any wire, repeater or clock-path derate. (doc/plan.rst, The 115 MHz grade)
set period 8.70
set slews {0.05 0.10 0.15 0.20 0.30}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_1024x32_c2_bm_bist A_DOUT 32
  RM_IHPSG13_1P_1024x64_c2_bm_bist A_DOUT 64
  RM_IHPSG13_2P_256x32_c2_bm_bist  A_DOUT 32
}
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] sram_read_budget.[pid]]
file mkdir $scratch

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach {macro pin width} $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# one module: a macro per kind, each data bit into its own register
set v [open $scratch/budget.v w]
puts $v "module budget (clk);\n  input clk;"
set index 0
foreach {macro pin width} $macros {
  puts $v "  wire \[[expr {$width - 1}]:0\] d$index;"
  if {[string match *2P* $macro]} {
    puts $v "  $macro m$index (.A_CLK(clk), .B_CLK(clk), .$pin\(d$index));"
  } else {
    puts $v "  $macro m$index (.A_CLK(clk), .$pin\(d$index));"
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    puts $v "  sg13g2_sdfrbpq_1 r${index}_$bit (.CLK(clk), .D(d$index\[$bit\]), .RESET_B(1'b1), .SCE(1'b0), .SCD(1'b0));"
  }
  incr index
}
puts $v "endmodule"
close $v

read_verilog $scratch/budget.v
link_design budget
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

puts [format "%-34s %9s %12s %9s %9s" macro clock_slew clk_to_q_ns setup_ns slack_ns]
foreach slew $slews {
  set_clock_transition $slew [get_clocks core_clk]
  set index 0
  foreach {macro pin width} $macros {
    set path [lindex [find_timing_paths -from [get_cells m$index] -path_delay max -group_path_count 1] 0]
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set required [expr {$slack + $arrival}]
    # required = period - uncertainty - setup
    set setup [expr {$period - 0.3 - $required}]
    puts [format "%-34s %9.2f %12.3f %9.3f %+9.3f" $macro $slew $arrival $setup $slack]
    incr index
  }
}
file delete -force $scratch
