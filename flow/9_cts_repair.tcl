# The SDC is read again with the tree built: the clocks are propagated and
# the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
set input_db 8_cts.odb
source flow/load.tcl
set_dont_use $delay_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# REPAIR LIMIT
# SKIP_SETUP_REPAIR=1 leaves setup repair out, for a database that misses
# timing so far that a full repair runs for hours. By default it runs.
set setup_repair [expr {![info exists ::env(SKIP_SETUP_REPAIR)] || !$::env(SKIP_SETUP_REPAIR)}]
if {!$setup_repair} {
    puts "setup repair skipped (SKIP_SETUP_REPAIR)"
}

# DESIGN RULES, SETUP AT SS, HOLD AT FF
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$setup_repair} {
    repair_functional_setup {*}$tree_repair_args
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $delay_cells

# LEGALIZATION
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement -max_displacement $max_displacement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
set slack_report $report_dir/9_cts_repair_slack.rpt
report_worst_slack -max -digits 3 > $slack_report
report_tns -max -digits 3 >> $slack_report
report_worst_slack -min -digits 3 >> $slack_report
report_tns -min -digits 3 >> $slack_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end >> $slack_report
report_design_area >> $slack_report
report_functional_setup $slack_report
report_checks -path_delay max -scenes slow -group_path_count 3 > $report_dir/9_cts_repair_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 >> $report_dir/9_cts_repair_timing.rpt
set channel [open $slack_report r]
puts [read $channel]
close $channel

# LOOP, GAIN AND PORT SLACK
set timing_summary $report_dir/9_cts_repair_summary.rpt
source scripts/timing_report.tcl

write_db $build_dir/9_cts_repair.odb
