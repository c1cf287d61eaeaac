set ::clock_tree_built 1
set input_db 10_route_global.odb
source flow/load.tcl
source flow/route_tools.tcl
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# DETAILED ROUTE
# ROUTE_END_ITERATION cuts the router's search short on a placement that is
# known to overflow, so that the later stages can be run. It names the last
# iteration, counted from 0 (1 runs two). Its violations and antenna faults
# stay.
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set route_end_iteration $::env(ROUTE_END_ITERATION)
    puts "WARNING detailed route stops after iteration $route_end_iteration (ROUTE_END_ITERATION)"
}
# The router writes its guides back as routed, which the route ECO's
# incremental global route starts from, and its markers every five
# iterations.
file delete -force $report_dir/11_route_drc.rpt
set route_args [list -droute_end_iter $route_end_iteration -output_drc $report_dir/11_route_drc.rpt \
    -drc_report_iter_step 5 -save_guide_updates -verbose 1]
detailed_route {*}$route_args

# REPORTS
set violations [router_violations $report_dir/11_route_drc.rpt]
puts "router violations: $violations"
check_placement

write_db $build_dir/11_route_detail.odb
