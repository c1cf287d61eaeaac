# Route session of the route ECO, sourced by flow/11_route_eco.tcl on the
# loaded route: the repair session's change list is made inside an
# incremental global route, so that the global router reroutes only the
# nets that the edits touch, and the detailed router then routes the nets
# whose wires were taken out.
if {![file exists $changes_file]} {
    error "no change list of the repair session: $changes_file"
}
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "change list: no cell $name" }
    return $inst
}

proc eco_net {name type} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "change list: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
}

proc eco_inst {name master x y orient} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "change list: no master $master" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $cell $name]
    } elseif {[[$inst getMaster] getName] ne $master} {
        if {![$inst swapMaster $cell]} { error "change list: $name cannot take $master" }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin net_name} {
    set inst [eco_find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "change list: no pin $inst_name/$pin" }
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "change list: no net $net_name" }
    if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
}

proc eco_remove_inst {name} {
    odb::dbInst_destroy [eco_find_inst $name]
}

proc eco_remove_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "change list: no net $name to remove" }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "change list: net $name still has pins"
    }
    odb::dbNet_destroy $net
}

proc eco_reroute {names} {
    global reroute_names
    set reroute_names $names
}

# EDITS
# Every wire is parked off its net over the incremental global route
# (flow/route_tools.tcl), and only the listed nets' old wires are destroyed.
remove_fillers
set wired_before [nets_with_wire]
park_wires
global_route -start_incremental
source $changes_file
check_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/11_route_eco_congestion.rpt
foreach name $reroute_names {
    if {[$block findNet $name] eq "NULL"} { error "change list: no net $name to route again" }
}
lassign [restore_wires $reroute_names] destroyed reattached
set wired_after [nets_with_wire]
puts "nets to route again: [llength $reroute_names], wires destroyed: $destroyed, attached again: $reattached; nets with a wire: $wired_before before the edits, $wired_after after the incremental global route"

# INCREMENTAL DETAILED ROUTE
# The router keeps the loaded wires and routes the nets without one. Long
# rerouted nets can break the antenna rule again, so a round of diodes and
# a route follow while any is left.
file delete -force $report_dir/11_route_eco_drc.rpt
set route_args [list -droute_end_iter $eco_route_end_iteration -output_drc $report_dir/11_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set eco_antenna_round [antenna_rounds $route_args $antenna_route_rounds $report_dir/11_route_eco_antenna.rpt]
puts "antenna repair rounds after the ECO: $eco_antenna_round"

# FILL
filler_placement [concat $decap_masters $filler_masters]
global_connect
check_placement

set violations [router_violations $report_dir/11_route_eco_drc.rpt]
puts "router violations after the ECO: $violations"

write_db $build_dir/11_route_eco.odb
