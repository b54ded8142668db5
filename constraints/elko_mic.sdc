# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -setup $tck_setup_uncertainty [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports cost_*]

source /opt/signoff/sdc.tcl

# PIXEL INPUT
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_first pix_last}]
set_input_delay {*}[at_mean_arrival clk] -max 3.1 $pixel_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $pixel_inputs
set_output_delay {*}[at_mean_arrival clk] -max 3.1 [get_ports pix_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports pix_ready]

# COST OUTPUT
set cost_outputs [get_ports {cost_valid cost_data[*] cost_start[*] cost_beat[*] cost_first cost_last}]
set_input_delay {*}[at_mean_arrival clk] -max 3.5 [get_ports cost_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports cost_ready]
set_output_delay {*}[at_mean_arrival clk] -max 3.5 $cost_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $cost_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -max [expr {$ring_period / 2}] $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max [expr {$ring_period / 2}] $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# TEST PORT
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -max [expr {$tck_period / 2}] $tap_inputs
set_input_delay -clock jtag_tck -min 0.0 $tap_inputs
set_output_delay -clock jtag_tck -clock_fall -max [expr {$tck_period / 2}] [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# SCAN
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay -clock clk -max [expr {$clk_period / 2}] $core_scan_inputs
set_input_delay -clock clk -min 0.0 $core_scan_inputs
set_output_delay -clock clk -max [expr {$clk_period / 2}] $core_scan_outputs
set_output_delay -clock clk -min 0.0 $core_scan_outputs

set_input_delay -clock ring_clk -max [expr {$ring_period / 2}] [get_ports {scan_in[6]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[6]}]
set_output_delay -clock ring_clk -max [expr {$ring_period / 2}] [get_ports {scan_out[6]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {scan_out[6]}]

# Chain 7 starts with the falling-edge flops of the TAP.
set_input_delay -clock jtag_tck -clock_fall -max [expr {$tck_period / 2}] [get_ports {scan_in[7]}]
set_input_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock jtag_tck -max [expr {$tck_period / 2}] [get_ports {scan_out[7]}]
set_output_delay -clock jtag_tck -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Reset pins are asynchronous to every clock. Their assertion is bounded by one period of the clock they
# reset, and their release is synchronized inside (jtag_trst_n is released while TCK is stopped or TMS is 1).
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_max_delay -ignore_clock_latency -from [get_ports jtag_trst_n] $tck_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n jtag_trst_n}]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Each crossing passes a sync_bit or is held stable behind a synchronized
# qualifier, so its delay is bounded by one period of the capturing clock and its hold check is not needed.
# The ring and the TAP exchange nothing, so that pair has no bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $ring_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck] $tck_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks {ring_clk jtag_tck}]
set_false_path -hold -from [get_clocks {ring_clk jtag_tck}] -to [get_clocks clk]
