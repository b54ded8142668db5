set clk_period 7.692
set ring_period 50.0
set tck_period 100.0
set clk_setup_uncertainty 0.231
set ring_setup_uncertainty 1.5
set tck_setup_uncertainty 3.0

# Test controls are held off during memory BIST, as in function.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The registered BIST select on its way to the 20 wrappers is held at 1, so that only the BIST side of their
# input muxes is timed. These registers repeat the select of u_mbist one cycle later.
set_case_analysis 1 [get_pins {bist_sel_hist_q*/Q bist_sel_north_q*/Q bist_sel_south_q*/Q}]

source [file join [file dirname [info script]] elko_mic.sdc]
