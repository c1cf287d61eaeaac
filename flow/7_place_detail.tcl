set input_db 6_resize.odb
source flow/load.tcl
set_dont_use $delay_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# LEGALIZATION
# The loops' cells keep loop_padding free sites on their left (settings).
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $loop_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend padded [sta::find_instance [$inst getName]]
    }
}
if {![llength $padded]} {
    error "no cell matches the loop cells' pattern $loop_cells"
}
set_placement_padding -instances $padded -left $loop_padding
puts "loop cells padded: [llength $padded]"
detailed_placement -max_displacement $max_displacement

# REPAIR AFTER LEGALIZATION
# The global placer leaves a few cells in the notch and over the macros, and
# the repair buffers on nets that cross the notch land there too. The
# legalizer moves them by up to several hundred microns, so slew, load and
# setup are repaired again on the legal positions.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_functional_setup
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_design_area
set timing_report $report_dir/7_place_detail_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $timing_report
set slack_report $report_dir/7_place_detail_slack.rpt
report_wns -max -digits 3 > $slack_report
report_tns -max -digits 3 >> $slack_report
report_worst_slack -max -digits 3 >> $slack_report
report_wns -min -digits 3 >> $slack_report
report_tns -min -digits 3 >> $slack_report
report_worst_slack -min -digits 3 >> $slack_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end >> $slack_report
report_functional_setup $slack_report
set channel [open $slack_report r]
puts [read $channel]
close $channel

# LOOP, GAIN AND PORT SLACK
set timing_summary $report_dir/7_place_detail_summary.rpt
source scripts/timing_report.tcl

write_db $build_dir/7_place_detail.odb
