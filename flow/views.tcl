set corners $env(CORNER)
source flow/load.tcl
read_db $results/6_final.odb
source $env(PLATFORM_DIR)/setRC.tcl
set views $results/views
file mkdir $views

# CONSTRAINTS WITHOUT DRIVERS
# A driving cell on the clock ports would count into every arc of the model, so the views are written from
# a copy of the constraints without set_driving_cell.
file mkdir $views/sdc
foreach name [list $env(DESIGN)_func.sdc $env(DESIGN).sdc] {
    set channel [open $env(CONSTRAINTS_DIR)/$name]
    set text [regsub -all -line {^set_driving_cell .*$} [read $channel] {}]
    close $channel
    set channel [open $views/sdc/$name w]
    puts -nonewline $channel $text
    close $channel
}
set ::clock_tree_built 1
read_sdc $views/sdc/$env(DESIGN)_func.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# TIMING MODEL AND ABSTRACT
write_timing_model -library_name $env(DESIGN)_$corners -cell_name $env(DESIGN) $views/$env(DESIGN)_$corners.lib
if {$corners eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/$env(DESIGN).lef }
