# Port budgets count from the mean arrival of the tree, so the constraints are read with the tree built.
set ::clock_tree_built 1
read_sdc $env(CONSTRAINTS_DIR)/elko_mic_func.sdc
set_propagated_clock [all_clocks]

# The scan enable is left free in the layout sessions, so that the shift paths get hold repair too. Its own
# setup belongs to the shift clocks, and at the functional ones it is ignored.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The SRAM inputs get 100 ps more hold than the constraints ask, in the layout sessions only.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"]
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
