set ::clock_tree_built 1
set input_db 11_route_antenna.odb
source flow/load.tcl
source flow/route_tools.tcl
set_dont_use $delay_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database (c8's DEF held
# 12,971 patch rectangles before it and none after), so each corner is
# extracted in a session of its own (ECO_EXTRACT=slow or fast) that writes
# its SPEF and nothing else. The repair session reads both: setup is
# repaired on the slow extraction and hold on the fast one.
if {[info exists ::env(ECO_EXTRACT)]} {
    set corner $::env(ECO_EXTRACT)
    if {$corner ni $corners} { error "ECO_EXTRACT must be one of $corners" }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$corner_rc($corner).calibre
    write_spef $build_dir/11_route_eco_$corner.spef
    exit
}

# TWO SESSIONS
# The repairs run with the incremental global route's estimates for the
# nets that they change, and the global router then reroutes every net that
# the resizer touched, its trials included, and takes their wires out: on
# c24's route e21's 194 changed cells and 681 changed nets left 3,704 nets
# without a wire (x6), where 658 wires destroyed alone left the router's
# first iteration at 1,415 violations (x5), against 97,153 with the
# repairs (e21). So the repair session (ECO_PHASE=repair) writes its
# changes as a list of database edits and ends, and the route session loads
# the route again, makes those edits inside an incremental global route,
# and reroutes only the nets that they change.
set changes_file $build_dir/11_route_eco_changes.tcl
if {![info exists ::env(ECO_PHASE)] || $::env(ECO_PHASE) ne "repair"} {
    source flow/11_route_eco_route.tcl
    exit
}
foreach corner $corners {
    set spef $build_dir/11_route_eco_$corner.spef
    if {![file exists $spef]} { error "no extraction for $corner: $spef" }
    read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set slack_report $report_dir/11_route_eco_slack.rpt
file delete -force $slack_report
proc report_eco {title} {
    global slack_report
    set channel [open $slack_report a]
    puts $channel "\n$title"
    close $channel
    report_worst_slack -max -digits 3 >> $slack_report
    report_tns -max -digits 3 >> $slack_report
    report_worst_slack -min -digits 3 >> $slack_report
    report_tns -min -digits 3 >> $slack_report
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end >> $slack_report
    report_functional_setup $slack_report
}
report_eco "BEFORE THE ECO (extracted)"
set timing_summary $report_dir/11_route_eco_before_summary.rpt
source scripts/timing_report.tcl

# What each cell is and where it stands, and each net's pins, before the
# repairs, so that the changed cells and nets can be found after them. Fill
# comes out first, so that resized and added cells find sites; the route
# session takes it out too.
remove_fillers
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# REPAIRS
# Slew and capacitance, then a bounded setup repair that sizes cells in place
# and adds no buffer, and hold with delay cells and then plain buffers, as
# in the global-route stage. The clock tree's cells are not touched.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_functional_setup {*}$eco_setup_args
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
set_dont_use $delay_cells
repair_timing -hold -hold_margin 0.0 -max_utilization $max_utilization

# LEGALIZATION
# Cells that did not change are locked, so that only the new and resized
# cells move.
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "new or resized cells: $changed"
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
# A cell that finds no site within eco_max_displacement of its place is
# given the flow's limit: on c24's route one resized egress cell had none
# within 100 um (e21).
if {[catch {detailed_placement -max_displacement $eco_max_displacement} message]} {
    puts "WARNING legalization within $eco_max_displacement um failed ($message); again within $max_displacement um"
    detailed_placement -max_displacement $max_displacement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# CHANGED NETS
# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend moved $inst
    }
}
set dirty {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set dirty [$net getName] 1
        }
    }
}
set rewired {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists pins_before($name)] || [net_pins $net] ne $pins_before($name)} {
        dict set dirty $name 1
        lappend rewired $net
    }
}
report_eco "AFTER THE REPAIRS (extracted, changed nets on global-route estimates)"

# CHANGE LIST
# Written by this script (flow/11_route_eco.tcl, ECO_PHASE=repair) for the
# route session: new nets, new and changed cells with their places, the
# pins of every net whose pins changed, the cells and nets that went, and
# the nets to route again.
set now_insts {}
foreach inst [$block getInsts] { dict set now_insts [$inst getName] 1 }
set channel [open $changes_file w]
puts $channel "# Route ECO change list, written by flow/11_route_eco.tcl (ECO_PHASE=repair)."
foreach net $rewired {
    if {![info exists pins_before([$net getName])]} {
        puts $channel [list eco_net [$net getName] [$net getSigType]]
    }
}
foreach inst $moved {
    lassign [$inst getLocation] x y
    puts $channel [list eco_inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
foreach net $rewired {
    foreach iterm [$net getITerms] {
        puts $channel [list eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    }
}
set removed_insts 0
foreach name [array names before] {
    if {![dict exists $now_insts $name]} {
        puts $channel [list eco_remove_inst $name]
        incr removed_insts
    }
}
set removed_nets 0
foreach name [array names pins_before] {
    if {[$block findNet $name] eq "NULL"} {
        puts $channel [list eco_remove_net $name]
        incr removed_nets
    }
}
puts $channel [list eco_reroute [dict keys $dirty]]
close $channel
puts "change list: [llength $moved] cells new, resized or moved, [llength $rewired] nets rewired, $removed_insts cells and $removed_nets nets removed, [dict size $dirty] nets to route again"
