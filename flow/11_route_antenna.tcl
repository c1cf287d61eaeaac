set ::clock_tree_built 1
set input_db 11_route_detail.odb
source flow/load.tcl
source flow/route_tools.tcl
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# ANTENNAS
# Each round repairs on the router's own wires, which are exact, so one
# iteration a round (GRT-0121). The router keeps the routed wires of a
# loaded database and reroutes only what the diodes and jumpers changed
# (x1: 15 violations after iteration 0 on c21's route, as routed). No fill
# is placed yet: in c21 a round that took the fill out and put it back made
# the router route the whole design again (61,434 violations after its
# iteration 0).
# Diodes need free sites. A database routed with its fill in place (c24)
# gives it up here, before the router loads the design.
remove_fillers

file delete -force $report_dir/11_antenna_drc.rpt
set route_args [list -droute_end_iter $antenna_route_end_iteration -output_drc $report_dir/11_antenna_drc.rpt -verbose 1]
set antenna_round [antenna_rounds $route_args $antenna_route_rounds $report_dir/11_antenna.rpt]
puts "antenna repair rounds: $antenna_round"

# Fill goes in at the end of the route ECO stage, whose repairs need free
# sites. Decap and fill cells carry only the supply rails, on the grid's own
# met1 rails.
check_placement

# REPORTS
if {$antenna_round > 0} {
    puts "router violations after the antenna rounds: [router_violations $report_dir/11_antenna_drc.rpt]"
} else {
    puts "no antenna round, so the route stands as the route stage left it"
}

write_db $build_dir/11_route_antenna.odb
