source flow/load.tcl
set mode $env(MODE)
read_db $results/3_place.odb
read_sdc $env(CONSTRAINTS_DIR)/elko_mic_$mode.sdc
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $reports/timing_$mode.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
set failing $reports/failing_$mode.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end -digits 3 > $failing
report_checks -path_delay max -slack_max 0 -group_path_count 20 -fields {fanout cap slew} -digits 3 >> $failing
