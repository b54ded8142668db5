source flow/load.tcl
read_db $results/5_3_eco.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $env(CONSTRAINTS_DIR)/elko_mic_func.sdc
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
foreach net {VDD VSS} { check_power_grid -net $net -error_file $reports/grid_$net.rpt }

# DESIGN FILES
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v
write_sdc $results/6_final.sdc

# PARASITICS
# The kit's extraction rules hold one process model. The file keeps its nominal capacitance, and the
# timing sessions and the views scale it by corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
