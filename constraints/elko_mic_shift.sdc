set clk_period 100.0
set ring_period 100.0
set tck_period 100.0
set clk_setup_uncertainty 3.0
set ring_setup_uncertainty 3.0
set tck_setup_uncertainty 3.0

# Shift holds the scan muxes on the chain and the reset synchronizers in bypass.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset inactive while shifting, so that no chain clears its own domain.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]
set_case_analysis 1 [get_ports jtag_trst_n]

source [file join [file dirname [info script]] elko_mic.sdc]
