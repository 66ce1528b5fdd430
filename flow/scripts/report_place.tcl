# Timing and congestion after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report the worst setup paths at the slow corner and hold at the fast one
set report [file join $::env(REPORTS_DIR) 3_place_timing.txt]
puts "report_place: $report"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end >> $report
puts [read [open $report]]
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Estimate congestion from the placement
set congestion [file join $::env(REPORTS_DIR) 3_place_congestion.rpt]
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose
puts "report_place: global route congestion in $congestion"
