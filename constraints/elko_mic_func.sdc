set clk_period 7.692
set ring_period 50.0
set tck_period 100.0
set clk_setup_uncertainty 0.231
set ring_setup_uncertainty 1.5
set tck_setup_uncertainty 3.0

# Test controls are held off in function, so the scan muxes and the reset bypass are not timed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] elko_mic.sdc]
