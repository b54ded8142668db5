set corners $env(CORNER)
source flow/load.tcl
read_db $results/6_final.odb
source flow/rc.tcl
set views $env(VIEWS_DIR)
file mkdir $views
set ::clock_tree_built 1

# The port budgets take their reference register from the clock arrivals when the constraints are read.
# Read before the parasitics, the pick fell on an SRAM clock pin 0.13 ns ahead of the mean arrival.
read_spef $env(VIEWS_SPEF)

if {[info exists env(MODE)]} {
    # CONSTRAINTS BY MODE
    # Written as the block was timed, with the reference pins of the port budgets resolved.
    read_sdc $env(CONSTRAINTS_DIR)/$env(DESIGN)_$env(MODE).sdc
    write_sdc $views/$env(DESIGN)_$env(MODE).sdc
} else {
    # TIMING MODEL
    read_sdc $env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $env(DESIGN)_$corners -cell_name $env(DESIGN) $views/$env(DESIGN)_$corners.lib

    # ABSTRACT
    if {$corners eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/$env(DESIGN).lef }
}
