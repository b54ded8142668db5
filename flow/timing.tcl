set mode $env(MODE)
set stage $env(STAGE)
set corners $env(CORNER)
source flow/load.tcl
set database [dict get {place 3_place route 5_2_route final 6_final} $stage]
read_db $results/$database.odb
if {$stage ne "place"} { set ::clock_tree_built 1 }
source flow/rc.tcl

# The port budgets take their reference register from the clock arrivals when the constraints are read, so
# the routed parasitics go in first.
if {$stage eq "place"} {
    read_sdc $env(CONSTRAINTS_DIR)/elko_mic_$mode.sdc
    estimate_parasitics -placement
} else {
    read_corner_spef $results/$database.spef
    read_sdc $env(CONSTRAINTS_DIR)/elko_mic_$mode.sdc
    set_propagated_clock [all_clocks]
}

# REPORTS
set report $reports/timing_${stage}_${mode}_$corners.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
set failing $reports/failing_${stage}_${mode}_$corners.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end -digits 3 > $failing
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end -digits 3 >> $failing

# SUMMARY
# One line for the flow's checks. check_setup returns 0 when some endpoint has no timing check.
set setup_ends [llength [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_ends [llength [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set constrained [check_setup -verbose -unconstrained_endpoints]
set summary [open $reports/timing_${stage}_${mode}_$corners.txt w]
puts $summary [format "%-5s %-4s setup %7.3f ns %5d ends, hold %7.3f ns %5d ends, %s" $mode $corners \
    [sta::worst_slack -max] $setup_ends [sta::worst_slack -min] $hold_ends \
    [expr {$constrained ? "all ends constrained" : "UNCONSTRAINED ENDS"}]]
close $summary
