set corners {slow fast}
source flow/load.tcl
read_db $results/3_place.odb
read_sdc $env(CONSTRAINTS_DIR)/elko_mic_func.sdc
source flow/rc.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]

# MACRO CLOCK PINS
# Read data leave a macro about 6.9 ns after its clock at the slow corner, so the macros are clocked ahead of
# the flops that take their data. The tree builds this latency as skew and then drops it from the constraint.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"]
set_clock_latency [expr {-$macro_clock_lead}] $macro_clock_pins

# TREES
set_cts_config -sink_clustering_size $cts_cluster_size
clock_tree_synthesis -max_skew $cts_max_skew -latency_as_skew -apply_ndr none
report_cts -out_file $reports/cts.rpt

# TIMING BEHIND THE TREE
source flow/clocked.tcl
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_clock_skew -digits 3 >> $reports/cts_latency.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/4_cts.odb
