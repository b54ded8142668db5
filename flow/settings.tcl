# SYNTHESIS
set synth_threads 8
# Scan flops, clock gates and delay cells come from the flow and the RTL, never from mapping.
set synth_dont_use {
    sg13g2_IOPad* sg13g2_Corner* sg13g2_Filler* sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_sdf* sg13g2_lgcp_*
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# LAYOUT
set layout_threads 8
set layout_dont_use {
    sg13g2_IOPad* sg13g2_Corner* sg13g2_Filler* sg13g2_sighold sg13g2_antennanp
    sg13g2_lgcp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}
set signal_layers {Metal1 Metal5}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}   ;# sign-off's interconnect corners
set track_pitch_x 0.48
set track_pitch_y 0.42

# FLOORPLAN
set target_utilization 0.62
# Solved by the floorplan at 62% after the scan swap and 3:2 from the netlist of release 1.2, and fixed
# (run r20). Left empty, the floorplan solves it from the netlist.
set frozen_core {2959.20 1954.26}
set die_aspect 1.5
set core_margin_x 20.16                 ;# 42 sites
set core_margin_y 22.68                 ;# 6 rows
set macro_halo 10.0
set hist_channel 150.0
set hist_west_gap 20.16                 ;# 42 sites of routes past the west ends
set table_channel 130.0
set table_gap 12.0
set east_strip 100.0
set centre_min 430.0                    ;# its placed cells of r20 at the engine band's 72% density
set engine_band_min 150.0
set window_min 200.0
set hist_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set table_macro RM_IHPSG13_1P_512x32_c2_bm_bist
# Instance names as the netlist escapes them
set hist_pattern {^u_hist\\?\[([0-3])\\?\]\..*u_macro$}
set table_pattern {^u_cost\\?\[([0-9]+)\\?\]\..*u_macro$}
set edge_pin_layer Metal3
set south_pin_layer Metal2
set south_pin_pitch 4.32

# POWER GRID
set rail_width 0.44
set ring_width 4.0
set ring_spacing 2.5
set ring_offset 1.0
set tm1_width 4.0
set tm1_pitch_target 80.0
set stack_cuts 4                        ;# cuts across a strap in each via of a rail's stack
set tm2_width 8.0
set tm2_pitch 75.6
set tm2_ring_space 5.0                   ;# rule TM2.bR beside the ring
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set tap_width 12.0                   ;# six columns of landing cuts
set tap_spacing 4.0
set mouth_clear 10.0                    ;# stacks kept this far from a histogram channel's mouth

# SCAN
set scan_flop sg13g2_sdfrbp_1
set flop_pattern {^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq)_[12]$}
set core_chains 6
set sync_pairs {{stage1_q stage2_q}}   ;# flops of sync_bit and reset_sync

# PLACEMENT
set mouth_depth 150.0                   ;# west mouth registers of a table channel
set front_reach 100.0                   ;# window zone, past the histogram macros into the centre zone
set control_height 300.0                ;# sequencer and BIST control, centre of the centre zone
set place_density uniform
set mux_cells sg13g2_a22oi_1
set place_seed 1
set case_port_buffer sg13g2_buf_4        ;# scan enable and scan mode, which buffer_ports skips
set clock_ports {clk ring_clk jtag_tck}   ;# the clock tree builder owns these nets

# CLOCK TREE AND REPAIR
set cts_cluster_size 8                  ;# the kit's fanout limit binds the tree too
set cts_max_skew 0.15
set macro_clock_lead 0.3
set macro_hold_uncertainty 0.15         ;# 50 ps of the constraints and 100 ps more into the SRAMs
set setup_margin 0.0                    ;# at sign-off's RC factors the flow reads setup 5 to 14 ps below sign-off (r15)
set hold_margin 0.02                    ;# routed hold read 23 ps below the global-route estimate in r15
set eco_hold_margin 0.0                 ;# both corners in one session read fast hold below the corner alone (r15)

# ROUTING
set global_route_layers {Metal2 Metal5}
# Capacity kept back by layer. Metal2 carries the pin access of cells and macros.
set global_route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_margin 30                   ;# percent below the antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set global_route_iterations 100
set route_seed 1
set rcx_rules $env(PLATFORM_DIR)/rcx_patterns.rules

# TEST CASES
# A case under tests/cases may replace any of these for its own run.
if {[info exists env(SETTINGS_OVERLAY)]} { source $env(SETTINGS_OVERLAY) }
