set ::clock_tree_built 1
set input_db 9_cts_repair.odb
source flow/load.tcl
set_dont_use $delay_cells

# ROUTING RESOURCES
set_routing_layers -signal $signal_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets route with the default rule. The router otherwise drops the
# tree's wide-spacing rules one net at a time in congested regions, with a
# round of rip-up for each.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# GLOBAL ROUTE
# ROUTE_ALLOW_CONGESTION=1 lets a placement that is known to overflow go on
# to the later stages, with few rip-up rounds. The stage then warns, and the
# routed result can't be signed off.
set congestion_args [list -congestion_iterations $congestion_iterations]
set incremental_args {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    set congestion_args {-congestion_iterations 5 -allow_congestion}
    set incremental_args -allow_congestion
    set antenna_iterations 1
    puts "WARNING global route may leave overflow (ROUTE_ALLOW_CONGESTION)"
}
# The repairs below route their own changes within this route, and stopped
# the stage on GRT-0232 where the route had little capacity left (c22, first
# repair_design), so this route allows congestion, and so does the
# incremental route after the first repair, since the second repair routes
# its own changes too (c23 stopped there on one overflow in lane A's loop
# box). The route that closes the stage allows none.
if {"-allow_congestion" ni $congestion_args} {
    lappend congestion_args -allow_congestion
}
global_route {*}$congestion_args -congestion_report_file $report_dir/10_congestion.rpt -verbose

# TIMING WITH ROUTED WIRES
set setup_repair [expr {![info exists ::env(SKIP_SETUP_REPAIR)] || !$::env(SKIP_SETUP_REPAIR)}]
if {!$setup_repair} {
    puts "setup repair skipped (SKIP_SETUP_REPAIR)"
}
# The repairs route the nets that they change themselves. Opened before
# them, the incremental route made repair_design give no progress line in
# 35 minutes (c12) where it had ended within the stage before (c9).
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$setup_repair} {
    repair_functional_setup {*}$route_repair_args
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $delay_cells

# Legalization moves cells, so the incremental route opens before it.
global_route -start_incremental
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement -max_displacement $max_displacement
check_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/10_congestion_incremental.rpt

# SECOND REPAIR
# The incremental route gives the nets that the repairs and legalization
# changed new routes through the capacity that is left, and some of them
# detour. On c17 a net of lane A's loop of 317 um half perimeter took 3.7 mm
# of guides and 0.63 pF, and left 2.86 ns of slew in the loop's worst path.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$setup_repair} {
    repair_functional_setup {*}$second_repair_args
}
# Hold again, on the second repair's timing: the first pass left -0.119 ns
# at ff after the incremental route (c17, e16).
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $delay_cells

# A delay cell's rise and fall differ, so on a short path it can cost more
# setup than the hold that it buys. The scan input into a correlator tap
# kept -0.222 ns of hold at ss with 0.567 ns of setup, and a delay cell took
# setup to -0.678 ns; two plain buffers met both (xh, on e16). Plain buffers
# take what the delay cells left, without margin.
repair_timing -hold -hold_margin 0.0 -max_utilization $max_utilization
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
check_placement
global_connect
# The incremental route takes the repairs' changes in, and where it leaves
# overflow every net is routed again with more congestion rounds, allowing
# none. Told to allow none itself, the incremental route gave no line for
# over an hour (e20) and over 30 minutes (c26) where overflow of nets that
# it does not route stood from the first route.
# The router writes a congestion report, empty when no overflow is left. In
# c26 the report named at the first incremental route was not written and
# the first route's report was rewritten at that time, so the last route is
# given the first route's name, that file is taken out first, and a route
# that leaves no report counts as congested.
set congestion_report $report_dir/10_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow_cells unknown
if {[file exists $congestion_report]} {
    set channel [open $congestion_report r]
    set overflow_cells [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
if {$overflow_cells ne "0"} {
    puts "WARNING the last incremental route left congestion on $overflow_cells routing cells; routing every net again"
    global_route -congestion_iterations $final_congestion_iterations {*}$incremental_args -congestion_report_file $report_dir/10_congestion_final.rpt -verbose
}

# ANTENNAS
# The SRAM inputs carry antenna gate areas from the run-time LEF copies, so
# long nets into them break the rule too. Jumpers and diodes go in here, on
# the global route, so that the router routes the diodes with everything
# else: 2,719 diodes put in after detailed routing (c24) sat under the
# router's wires, and the next route started from 20,663 violations. Every
# other cell is locked while the diodes are legalized, so that none moves:
# unlocked, legalization failed beside the egress between the hub macros on
# c12's database (DPL-0036, e4) and moved one cell by 544 um (e4b); locked,
# the 2,719 diodes found sites and no cell moved (x3, on c24's route).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin {*}$incremental_args
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
check_antennas -report_file $report_dir/10_antenna.rpt

# REPORTS
estimate_parasitics -global_routing
set slack_report $report_dir/10_route_global_slack.rpt
report_worst_slack -max -digits 3 > $slack_report
report_tns -max -digits 3 >> $slack_report
report_worst_slack -min -digits 3 >> $slack_report
report_tns -min -digits 3 >> $slack_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end >> $slack_report
report_design_area >> $slack_report
report_functional_setup $slack_report
set channel [open $slack_report r]
puts [read $channel]
close $channel

# LOOP, GAIN AND PORT SLACK
set timing_summary $report_dir/10_route_global_summary.rpt
source scripts/timing_report.tcl

write_db $build_dir/10_route_global.odb
