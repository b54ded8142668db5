set corners {slow fast}
source flow/load.tcl
read_db $results/5_2_route.odb
source flow/rc.tcl
read_corner_spef $results/5_2_route.spef
source flow/clocked.tcl
set_dont_use $layout_dont_use

# FAILING ENDS
# With both corners in one session the fast corner takes the slow clock latency on part of the tree.
# With each corner's own parasitics this reads fast hold 15 to 56 ps below the fast corner alone, so
# hold needs no margin here, and the routed check judges each corner in its own session.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# Rings and dead ends that the router leaves are rerouted with the repaired nets.
proc wiring_fault_nets {} {
    utl::redirectStringBegin
    set faults [check_wiring -verbose]
    set report [utl::redirectStringEnd]
    set names {}
    foreach {line kind name} [regexp -all -inline -line {^(Loop|Open|Dead end|Joint)\S* (\S+)} $report] {
        lappend names $name
    }
    puts "$faults wiring faults on [llength $names] nets: $names"
    if {[llength $names] != $faults} { puts "WARNING: not every wiring fault names a net" }
    return [lsort -unique $names]
}
set faulty_nets [wiring_fault_nets]
set wiring_faults [llength $faulty_nets]

if {$setup_slack >= 0 && $hold_slack >= $eco_hold_margin && $wiring_faults == 0} {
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
if {$setup_slack < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
repair_timing -hold -hold_margin $eco_hold_margin

# The router wires a net into the same ring whatever its seed, so the cells of such a net get a site
# of room on each side for this legalisation, which moves them and their neighbours.
set faulty_cells {}
foreach name $faulty_nets {
    foreach iterm [[$block findNet $name] getITerms] { lappend faulty_cells [[$iterm getInst] getName] }
}
if {$faulty_cells ne {}} { set_placement_padding -instances [get_cells $faulty_cells] -left 1 -right 1 }

# The driver of such a net also takes the next drive strength, whose output pin lies elsewhere in the cell.
foreach name $faulty_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(sg13g2_\w+_)(\d+)$} [[$inst getMaster] getName] -> stem size]} continue
        set bigger [[ord::get_db] findMaster $stem[expr {2 * $size}]]
        if {$bigger ne "NULL"} {
            puts "[$inst getName] of ringed net $name: [[$inst getMaster] getName] to [$bigger getName]"
            $inst swapMaster $bigger
        }
    }
}
detailed_placement
if {$faulty_cells ne {}} { set_placement_padding -instances [get_cells $faulty_cells] -left 0 -right 0 }

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    if {[info exists before($inst)] && $before($inst) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
    }
}
foreach name $faulty_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $net 1 }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets touched"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -or_seed $route_seed -output_drc $reports/eco_drc.rpt -verbose 1

# A net that the router wires into a ring again is rerouted alone with another seed.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set faulty_nets [wiring_fault_nets]
    if {$faulty_nets eq {}} break
    global_route -start_incremental
    foreach name $faulty_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        -or_seed [expr {$route_seed + $attempt}] -output_drc $reports/eco_drc.rpt -verbose 1
}
filler_placement $fill_cells
check_placement -verbose
check_antennas -report_file $reports/eco_antenna.rpt
write_db $results/5_3_eco.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_3_eco.spef
read_corner_spef $results/5_3_eco.spef
puts [format "after the ECO: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
