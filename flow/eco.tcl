set corners {slow fast}
source flow/load.tcl
read_db $results/5_2_route.odb
source flow/clocked.tcl
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $layout_dont_use
read_spef $results/5_2_route.spef

# FAILING ENDS
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "nothing fails, so the routed database stands"
    file copy -force $results/5_2_route.odb $results/5_3_eco.odb
    file copy -force $results/5_2_route.spef $results/5_3_eco.spef
    # A copy keeps its source's date, which would leave the stage older than its inputs.
    file mtime $results/5_3_eco.odb [clock seconds]
    file mtime $results/5_3_eco.spef [clock seconds]
    exit
}

# REPAIR
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before($inst) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {$setup_slack < 0} { repair_timing -setup -setup_margin $setup_margin }
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    if {[info exists before($inst)] && $before($inst) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets touched"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -or_seed $route_seed -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
check_antennas -report_file $reports/eco_antenna.rpt
write_db $results/5_3_eco.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
puts [format "after the ECO: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
