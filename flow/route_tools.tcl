# Sourced by the stages that route in detail or put cells into a route.

# Placed cells are locked while repair_antennas legalizes its diodes, so
# that no other cell moves (x3), and placed again after it. The global-route
# stage does the same in its own lines.
proc lock_placed_cells {} {
    global locked_cells
    set locked_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked_cells $inst
        }
    }
}

proc unlock_placed_cells {} {
    global locked_cells
    foreach inst $locked_cells {
        $inst setPlacementStatus PLACED
    }
    set locked_cells {}
}

# Rounds of diodes on the router's own wires, one repair iteration a round
# (its wires are exact), each followed by a detailed route with route_args,
# while antennas are left and rounds remain. Returns the rounds run.
proc antenna_rounds {route_args max_rounds report} {
    global diode_master antenna_route_iterations antenna_ratio_margin
    set round 0
    while {[check_antennas -report_file $report] > 0 && $round < $max_rounds} {
        incr round
        lock_placed_cells
        if {[catch {repair_antennas $diode_master -iterations $antenna_route_iterations -ratio_margin $antenna_ratio_margin} message]} {
            puts "WARNING repair_antennas stopped: $message"
        }
        unlock_placed_cells
        detailed_route {*}$route_args
    }
    return $round
}

# The markers in a router's report. The router writes the report at the
# end of every detailed_route given one, empty when no marker is left, so a
# missing report is an error; a stage deletes its report before it routes.
proc router_violations {report} {
    if {![file exists $report]} {
        error "no router report: $report"
    }
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# PARKED WIRES
# An incremental global route reroutes nets near the cells that changed
# between its start and end, and takes their wires out: on c24's route,
# with only a change list's edits between them, it took out 3,704 wires
# beside the 681 of the list (x8, x9). So a stage that edits a routed
# database detaches every wire from its net before the incremental route
# starts (park_wires) and attaches them again after it ends
# (restore_wires), destroying only the wires of the nets that it routes
# again.
proc nets_with_wire {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

proc park_wires {} {
    global parked_wires parked_wire_count
    set parked_wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $wire detach
        dict set parked_wires [$net getName] $wire
    }
    set parked_wire_count [dict size $parked_wires]
    return $parked_wire_count
}

# Attaches each parked wire to its net again, except on the nets named in
# reroute and on nets that are gone, whose old wires are destroyed. Fails
# unless every other parked wire came back. Returns the destroyed and the
# attached counts.
proc restore_wires {reroute} {
    global parked_wires parked_wire_count
    set block [ord::get_db_block]
    foreach name $reroute { set again($name) 1 }
    set destroyed 0
    set attached 0
    dict for {name wire} $parked_wires {
        set net [$block findNet $name]
        set temporary 0
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_parked_wire]
            set temporary 1
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $wire attach $net
        if {$temporary || [info exists again($name)]} {
            odb::dbWire_destroy $wire
            if {$temporary} { odb::dbNet_destroy $net }
            incr destroyed
        } else {
            incr attached
        }
    }
    set parked_wires {}
    if {$destroyed + $attached != $parked_wire_count} {
        error "parked wires: $parked_wire_count parked, $destroyed destroyed and $attached attached again"
    }
    set wired [nets_with_wire]
    if {$wired < $attached} {
        error "parked wires: $attached attached again, but only $wired nets have a wire"
    }
    return [list $destroyed $attached]
}
