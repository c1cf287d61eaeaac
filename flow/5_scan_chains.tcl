set input_db 5_place_global.odb
source flow/load.tcl
set block [ord::get_db_block]

# The chains are stitched from the database, not by execute_dft_plan, because
# report_dft_plan finds no scan chain in this database (scan_replace ran in
# 4_scan, in another session, and some twins were swapped after it).

# CLOCK ROOTS
# A flop's clock is found by walking its CLK net back through buffers and
# clock gates to an input port.
set clock_root_of [dict create]

proc clock_root {net} {
    global clock_root_of
    if {[dict exists $clock_root_of $net]} { return [dict get $clock_root_of $net] }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$root eq "" && $driver ne "NULL"} {
        set master [[$driver getInst] getMaster]
        set master_name [$master getName]
        if {[regexp {__sdlclkp_} $master_name]} {
            set root [clock_root [[[$driver getInst] findITerm CLK] getNet]]
        } elseif {[regexp {__(clk)?buf_} $master_name]} {
            set root [clock_root [[[$driver getInst] findITerm A] getNet]]
        } else {
            error "clock net [$net getName] is driven by $master_name, which is neither a buffer nor a clock gate"
        }
    }
    dict set clock_root_of $net $root
    return $root
}

# SCAN FLOPS BY CLOCK
set flops_of [dict create $scan_core_clock {} $scan_apb_clock {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_of $root]} {
        error "scan flop [$inst getName] is clocked from '$root', not from $scan_core_clock or $scan_apb_clock"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops_of $root [list $inst $x $y]
    dict set clock_of $inst $root
}
foreach clock [dict keys $flops_of] {
    puts "scan flops on $clock: [llength [dict get $flops_of $clock]]"
}

# CROSSING RECEIVERS
# A flop whose D or DE cone starts at a flop of the other clock receives a
# crossing, and so does a reset synchronizer's first stage (constant D, reset
# straight from a port). Every synchronizer's first stage is among them, and
# so is a flop whose D cone starts at a reset synchronizer's flop, since it
# samples that reset's asynchronous assertion (the library writer's reset
# delay). No chain may end on one, because its output would then reach a port.
interp recursionlimit {} 20000
set sources_of [dict create]

proc cone_sources {net} {
    global sources_of clock_of
    if {$net eq "NULL"} { return {} }
    if {[dict exists $sources_of $net]} { return [dict get $sources_of $net] }
    dict set sources_of $net {}
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend sources port }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $clock_of $inst]} {
            lappend sources [dict get $clock_of $inst]
            if {[reset_synchronizer_flop $inst]} { lappend sources reset }
        } elseif {[$master isBlock]} {
            lappend sources [clock_root [[$inst findITerm clk0] getNet]]
        } elseif {[string match *__conb_* [$master getName]]} {
            lappend sources constant
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sources {*}[cone_sources [$iterm getNet]]
                }
            }
        }
    }
    set sources [lsort -unique $sources]
    dict set sources_of $net $sources
    return $sources
}

proc reset_from_port {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 1 }
    }
    return 0
}

proc constant_input {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]}]
}

proc reset_synchronizer_flop {inst} {
    if {![reset_from_port $inst]} { return 0 }
    set data [$inst findITerm D]
    if {[constant_input $data]} { return 1 }
    set driver [[$data getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set first [$driver getInst]
    set first_data [$first findITerm D]
    return [expr {$first_data ne "NULL" && [reset_from_port $first] && [constant_input $first_data]}]
}

set receivers [dict create]
dict for {inst clock} $clock_of {
    set sources {}
    foreach pin {D DE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { lappend sources {*}[cone_sources [$iterm getNet]] }
    }
    set other [lsearch -all -inline -not -regexp $sources "^($clock|port|constant)\$"]
    if {[llength $other] || ($sources eq "constant" && [reset_from_port $inst])} {
        dict set receivers $inst 1
    }
}
puts "flops receiving a crossing: [dict size $receivers]"

# SPLIT BY PLACEMENT
# The core flops are cut into groups of nearly equal count by recursive
# bisection across the longer side of each group's bounding box.
proc split_groups {flops count} {
    if {$count == 1} { return [list $flops] }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]
    set left_count [expr {$count / 2}]
    set cut [expr {round([llength $flops] * double($left_count) / $count)}]
    return [concat \
        [split_groups [lrange $sorted 0 $cut-1] $left_count] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# ORDER BY PATH
# Each chain starts at the flop nearest its scan_in pin and goes on to the
# nearest flop not yet taken.
proc order_by_path {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign $flop inst flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        lassign $flop inst x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Reversing a stretch of the path wherever that shortens it removes most of
# the crossings that the nearest-flop walk leaves. Only stretches of up to
# 100 flops are tried, to keep the stage fast.
proc shorten_path {order} {
    set count [llength $order]
    set xs [lmap flop $order { lindex $flop 1 }]
    set ys [lmap flop $order { lindex $flop 2 }]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set end [expr {min($count, $i + 100)}]
            for {set j [expr {$i + 2}]} {$j < $end} {incr j} {
                set k [expr {$i + 1}]
                set old [expr {abs([lindex $xs $i] - [lindex $xs $k]) + abs([lindex $ys $i] - [lindex $ys $k])}]
                set new [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j])}]
                if {$j + 1 < $count} {
                    set m [expr {$j + 1}]
                    set old [expr {$old + abs([lindex $xs $j] - [lindex $xs $m]) + abs([lindex $ys $j] - [lindex $ys $m])}]
                    set new [expr {$new + abs([lindex $xs $k] - [lindex $xs $m]) + abs([lindex $ys $k] - [lindex $ys $m])}]
                }
                if {$new < $old} {
                    set xs [lreplace $xs $k $j {*}[lreverse [lrange $xs $k $j]]]
                    set ys [lreplace $ys $k $j {*}[lreverse [lrange $ys $k $j]]]
                    set order [lreplace $order $k $j {*}[lreverse [lrange $order $k $j]]]
                    set improved 1
                }
            }
        }
    }
    return $order
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups [split_groups [dict get $flops_of $scan_core_clock] $scan_core_chains]
lappend groups [dict get $flops_of $scan_apb_clock]
set chains {}
set chain 0
foreach group $groups {
    set order [shorten_path [order_by_path $group {*}[port_center scan_in\[$chain\]]]]

    # If the last flop receives a crossing, the nearest earlier flop that does
    # not is moved to the end.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [dict exists $receivers [lindex $order $last 0]]} { incr last -1 }
    if {$last < 0} { error "chain $chain holds only flops that receive a crossing" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    lappend chains [lmap flop $order { lindex $flop 0 }]
    incr chain
}

# STITCHING
set chain 0
foreach order $chains {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set position 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_${chain}_$position]
            $output connect $previous
        }
        incr position
    }

    # The synthesized netlist drives each scan_out port through a buffer from
    # the tie-low net. The buffer stays as the port driver and takes the last Q
    # through an AND with test_mode. The port then stays low in the functional
    # mode, so the last flop, which can sit far from the west edge, has no
    # functional path to the port.
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_master] scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm X] connect $gated
    $buffer_input disconnect
    $buffer_input connect $gated
    $gate setLocation {*}[[$driver getInst] getLocation]
    $gate setPlacementStatus PLACED
    incr chain
}

# SCAN ENABLE TREE
# With all 8,725 flops on scan_en, repair_design had not finished after 15
# minutes, spent rebuilding that net's Steiner tree. Every 32 consecutive
# flops of a chain therefore get a buffer of their own, and the buffers of a
# chain hang on one chain buffer, which scan_en drives.
set buffer_cell [[ord::get_db] findMaster $buffer_master]
set enable_group 32

proc add_buffer {name loads} {
    global block buffer_cell
    set inst [odb::dbInst_create $block $buffer_cell ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm X] connect $net
    set points {}
    foreach iterm $loads {
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
    }

    # The buffer goes to the load nearest the loads' center, which is never
    # inside a macro or its halo.
    set center_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set best_distance inf
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set location $point
        }
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach order $chains {
    set group_inputs {}
    for {set first 0} {$first < [llength $order]} {incr first $enable_group} {
        set loads [lmap inst [lrange $order $first [expr {$first + $enable_group - 1}]] { $inst findITerm SCE }]
        lappend group_inputs [add_buffer scan_enable_${chain}_[expr {$first / $enable_group}] $loads]
    }
    [add_buffer scan_enable_$chain $group_inputs] connect $scan_enable
    incr chain
}

# CHAIN LIST
# One header line a chain, then one line a flop from scan_in to scan_out.
set dbu [$block getDefUnits]
set channel [open $report_dir/5_scan_chains.txt w]
set chain 0
foreach order $chains {
    set clock [dict get $clock_of [lindex $order 0]]
    set length 0
    set previous_xy {}
    foreach inst $order {
        set box [$inst getBBox]
        set xy [list [$box xMin] [$box yMin]]
        if {[llength $previous_xy]} {
            set length [expr {$length + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
        }
        set previous_xy $xy
    }
    puts $channel [list chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]]
    set position 0
    foreach inst $order {
        puts $channel [list $chain $position [$inst getName]]
        incr position
    }
    puts [format "chain %d on %s: %d flops, %.0f um between flops" $chain $clock [llength $order] [expr {double($length) / $dbu}]]
    incr chain
}
close $channel

# CONSTRAINT CHECKS
# Every scan pin is connected now, so any unconstrained endpoint is an error.
estimate_parasitics -placement
set setup_report $report_dir/5_scan_chains_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set channel [open $setup_report r]
set problems {}
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    lappend problems $name
}
close $channel
if {[llength $problems]} {
    error "check_setup: [llength $problems] unconstrained endpoints, unclocked registers or loops, for example [lrange $problems 0 9]"
}

write_db $build_dir/5_scan_chains.odb
