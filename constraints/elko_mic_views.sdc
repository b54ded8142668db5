set clk_period 7.692
set ring_period 50.0
set tck_period 100.0

# CLOCKS
# Setup uncertainty is kept because it goes into each clock's minimum period in the model.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup 0.231 [get_clocks clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Held off in function, so the scan muxes and the reset bypass are not in the model.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# RESETS
# Asynchronous to every clock, bounded by one period of the clock they reset and synchronized inside.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_max_delay -ignore_clock_latency -from [get_ports jtag_trst_n] $tck_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n jtag_trst_n}]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Each crossing passes a sync_bit or a held qualifier, so it is bounded
# by one period of the capturing clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $ring_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck] $tck_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks {ring_clk jtag_tck}]
set_false_path -hold -from [get_clocks {ring_clk jtag_tck}] -to [get_clocks clk]

# DRIVERS, LOADS AND PORT BUDGETS
# None are set here. A driving cell on the clock port would count into every arc of the timing model, and
# the top adds its own drivers and loads. The model's arcs count from the pins, so budgets change nothing.
