# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift holds the scan enable and test mode high, so every flop takes its
# scan input, every clock gate is open and the reset ports bypass the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# camera
set camera [get_ports {px_valid px_sof px_sol px_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $camera
set_input_delay {*}$core_outside -min 0.0 $camera

# mirror and tip-tilt
set commands [get_ports {dm_valid dm_index[*] dm_cmd[*] dm_last tt_valid tt_x[*] tt_y[*]}]
set_output_delay {*}$core_outside -max 4.9 $commands
set_output_delay {*}$core_outside -min 0.0 $commands

# register ring
set ring_inputs [get_ports {ring_in_start ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_start ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains, 0 to 6 on core_clk and 7 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 18.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_input_delay {*}$ring_outside -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 18.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$ring_outside -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# with test_mode high both reset ports reach the flops directly and change
# between shifts only, so bound their wires to 9.71 ns and drop the hold check
set_max_delay 9.71 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# the reset_edge flops sample the ports as data, so each port gets an input
# delay on its own clock, which makes those endpoints timed under the bound above
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# mailbox between core_clk and ring_clk
# the two clocks stay asynchronous while the chains shift, and the toggles and
# held words still reach the other domain only through the mailbox, so keep the
# functional bound of 9.71 ns on each crossing and drop the hold check
set_max_delay 9.71 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 9.71 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
