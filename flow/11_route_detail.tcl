set ::clock_tree_built 1
set input_db 10_route_global.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# ROUTE_END_ITERATION cuts the router's search short on a placement that is
# known to overflow, so that the later stages can be run. It names the last
# iteration, counted from 0 (1 runs two). Its violations and antenna faults
# stay.
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set route_end_iteration $::env(ROUTE_END_ITERATION)
    set antenna_route_rounds 0
    puts "WARNING detailed route stops after iteration $route_end_iteration, without antenna rounds (ROUTE_END_ITERATION)"
}
# The router writes its guides back as routed, which the route ECO's
# incremental global route starts from, and its markers every five
# iterations.
set route_args [list -droute_end_iter $route_end_iteration -output_drc $report_dir/11_route_drc.rpt \
    -drc_report_iter_step 5 -save_guide_updates -verbose 1]
detailed_route {*}$route_args

# The main route is kept as it stands, for a run that is stopped during
# the antenna rounds.
write_db $build_dir/11_route_main.odb

# ANTENNAS
# Each round repairs on the router's own wires, which are exact, so one
# iteration a round (GRT-0121), and the router then reroutes the nets that
# the diodes and jumpers changed. No fill is placed yet: in c21 each round
# took the fill out and put it back, and the router then routed the whole
# design again from its guides (61,434 violations after its iteration 0).
set antenna_round 0
while {[check_antennas -report_file $report_dir/11_antenna.rpt] > 0 && $antenna_round < $antenna_route_rounds} {
    incr antenna_round
    if {[catch {repair_antennas $diode_master -iterations $antenna_route_iterations -ratio_margin $antenna_ratio_margin} message]} {
        puts "WARNING repair_antennas stopped: $message"
        detailed_placement -max_displacement $max_displacement
    }
    detailed_route {*}$route_args
}

# FILL
# Decap and fill cells go in on the finished route. They carry only the
# supply rails, which lie on the power grid's own met1 rails.
filler_placement [concat $decap_masters $filler_masters]
global_connect

# REPORTS
set violations 0
if {[file exists $report_dir/11_route_drc.rpt]} {
    set channel [open $report_dir/11_route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "router violations: $violations"
puts "antenna repair rounds after routing: $antenna_round"
check_placement

write_db $build_dir/11_route_detail.odb
