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

proc nets_with_wire {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

# PARKED WIRES
# The incremental global route also reroutes nets near the edited cells and
# takes their wires out: with only the change list's edits between its
# start and end, c24's route lost the wires of 3,704 nets beyond the 681 of
# the list (x8, x9; 3,185 with every track of met1 and met2 given to it).
# So every routed net's wire is detached from its net before the edits and
# attached again after the global route, and only the listed nets' wires
# are destroyed.
remove_fillers
set wired_before [nets_with_wire]
set parked {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire detach
    dict set parked [$net getName] $wire
}
global_route -start_incremental
source $changes_file
check_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/11_route_eco_congestion.rpt
set rerouted_with_wire [nets_with_wire]
set destroyed 0
set reattached 0
foreach name $reroute_names {
    if {[$block findNet $name] eq "NULL"} { error "change list: no net $name to route again" }
    set reroute($name) 1
}
dict for {name wire} $parked {
    set net [$block findNet $name]
    if {$net eq "NULL" || [info exists reroute($name)]} {
        # A net that went, or one that is routed again: its old wire goes
        # with it, attached first so that it is destroyed as a net's wire.
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_parked_wire]
            $wire attach $net
            odb::dbWire_destroy $wire
            odb::dbNet_destroy $net
        } else {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            $wire attach $net
            odb::dbWire_destroy $wire
        }
        incr destroyed
        continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
    incr reattached
}
set wired_after [nets_with_wire]
puts "nets to route again: [llength $reroute_names], wires destroyed: $destroyed, reattached: $reattached; nets with a wire: $wired_before before the edits, $rerouted_with_wire after the incremental global route with the wires parked, $wired_after after they came back"
if {$wired_after != $wired_before - $destroyed} {
    error "the parked wires did not all come back: $wired_after nets with a wire, against $wired_before less $destroyed"
}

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
