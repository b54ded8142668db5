set corners {slow fast}
source flow/load.tcl
read_db $results/4_cts.odb
source flow/clocked.tcl
source flow/rc.tcl
set_dont_use $layout_dont_use

# GLOBAL ROUTE
# Global routes keep off Metal1, which the rails and pins fill. Without -allow_congestion an overflow stops
# the stage here, before detailed routing.
set_routing_layers -signal [join $global_route_layers -]
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $global_route_iterations -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_db $results/5_1_grt.odb
if {[info exists env(STOP_AFTER_GLOBAL_ROUTE)]} { exit }

# FILL
# Fill cells only: the decap cells break rule M1.b beside some cells.
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -or_seed $route_seed -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

write_db $results/5_2_route.odb

# EXTRACTION
# Extraction drops the router's patches, so it follows the database.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_2_route.spef
