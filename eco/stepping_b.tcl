package require fileutil
set ::clock_tree_built 1
set build_dir $::env(BUILD_DIR)
set start_db build/ercolano/final.odb
if {[info exists ::env(ECO_START_DB)]} { set start_db $::env(ECO_START_DB) }
set input_db [::fileutil::relative [file normalize $build_dir] [file normalize $start_db]]
source flow/load.tcl
source flow/route_tools.tcl
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDefUnits]

# START STATE
# A start is placed, global-routed (guides without wires) or routed.
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} { set routed 1 }
    if {[llength [$net getGuides]]} { set guided 1 }
    if {$routed && $guided} break
}
if {$routed && !$guided} { error "$start_db has wires but no global route guides" }
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
puts "eco start $start_db: [llength [$block getInsts]] instances, $fillers fillers, global route $guided, detailed route $routed"
if {$fillers} { remove_fillers }
if {$guided} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $routing_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # A routed start's wires are parked off their nets over the incremental
    # global route, which would take out the wires of the nets around the
    # edited cells (flow/route_tools.tcl).
    if {$routed} {
        puts "eco routing: [park_wires] wires parked"
    }
    global_route -start_incremental
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NEW REGISTER NAMES
# The equivalence check pairs registers by name, so the new flops take the
# names that synthesis gives them in stepping B.
set channel [open $build_dir/1_synth.v r]
set stepping_b_netlist [read $channel]
close $channel
set register_names [dict create]
foreach {- name register} [regexp -all -inline {sky130_fd_sc_hd__\w+ \\(u_lanes\.(gain_count\[\d\]|gain_drop_loop)\$\S*) } $stepping_b_netlist] {
    dict set register_names $register [string map {[ \\[ ] \\]} $name]
}
unset stepping_b_netlist
if {[dict size $register_names] != 7} {
    error "stepping B's netlist names [dict size $register_names] gain drop registers, not 7: [dict keys $register_names]"
}

# CELL HELPERS
proc bit {name index} {
    return "$name\\\[$index\\\]"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the start database" }
    return $inst
}

# Synthesis appends the kind of flop to a register's RTL name (a suffix
# such as $_DFF_P_), and the kind changes when a clock gate takes over an enable,
# so registers are found by the RTL name alone.
set registers_by_name [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    regsub {\$.*$} [$inst getName] {} rtl_name
    dict lappend registers_by_name $rtl_name $inst
}

proc find_register {name} {
    global registers_by_name
    if {![dict exists $registers_by_name $name] || [llength [dict get $registers_by_name $name]] != 1} {
        error "no single register $name in the start database"
    }
    return [dict get $registers_by_name $name]
}

proc signal_net {name} {
    global block touched_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        # A net that shares a cell's name stops the netlist reader of sign-off.
        if {[$block findInst $name] ne "NULL"} { error "new net $name has the name of a cell" }
        set net [odb::dbNet_create $block $name]
    }
    dict set touched_nets [$net getName] 1
    return $net
}

proc connect_pin {iterm net} {
    global touched_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
}

proc add_cell {master name pins} {
    global block database new_cells cell_group
    if {[$block findNet $name] ne "NULL"} { error "new cell $name has the name of a net" }
    set inst [odb::dbInst_create $block [$database findMaster sky130_fd_sc_hd__$master] $name]
    foreach {pin net} $pins {
        connect_pin [$inst findITerm $pin] [signal_net $net]
    }
    dict set new_cells $inst $cell_group
    return $inst
}

set touched_nets [dict create]
set new_cells [dict create]

# EXISTING SIGNALS
set pass_start [[[find_register u_lanes.pass_start] findITerm Q] getNet]
set stage_valid [[[find_register [bit u_lanes.u_lane_a.stage_valid 9]] findITerm Q] getNet]
# Each lane holds its own gains, raised by its gain shift, so each gets its
# own gain cells. Keys are lane and gain (a_kp, b_ki).
set held_gains [dict create]
foreach lane {a b} {
    foreach gain {kp ki} {
        for {set i 0} {$i < 3} {incr i} {
            dict set held_gains ${lane}_$gain $i [[[find_register [bit u_lanes.u_lane_${lane}.${gain}_held $i]] findITerm Q] getNet]
        }
    }
}

# The loads of the held gains are taken before any new cell joins them.
# Antenna diodes on a routed net are inputs with no output, and carry no gain.
proc input_loads {net} {
    global diode_master
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $diode_master} continue
        lappend loads $iterm
    }
    return $loads
}

set gain_loads [dict create]
dict for {gain bits} $held_gains {
    dict for {i net} $bits {
        dict set gain_loads $gain $i [input_loads $net]
    }
}

# TIMING AT THE START
# The paths from the held gains are timed before and after the change, on
# placement parasitics in both cases.
set timing_report $report_dir/eco_timing.rpt
set channel [open $timing_report w]
close $channel

proc report_slack {group option pins} {
    global timing_report
    foreach {delay scene} {max slow min fast} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene $option $pins -group_path_count 1]
        set slack [expr {[llength $ends] ? [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]] : "none"}]
        puts "eco timing: $group, $delay at $scene, worst slack $slack ns"
        report_checks -path_delay $delay -scenes $scene $option $pins -fields {slew cap fanout} >> $timing_report
    }
}

# Setup in the functional mode, as the flow reports it, and hold with the
# test pins free, so that the scan links count.
proc report_design_slack {label} {
    set test_pins [get_ports {scan_en test_mode}]
    set_case_analysis 0 $test_pins
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    unset_case_analysis $test_pins
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "eco timing: %s, setup worst %.3f ns, total %.1f ns, hold worst %.3f ns" $label $setup $total $hold]
}

estimate_parasitics -placement
set held_outputs {}
dict for {gain bits} $held_gains {
    dict for {i net} $bits {
        set driver [$net getFirstOutput]
        lappend held_outputs [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
}
report_slack "held gains at the start" -through $held_outputs
report_design_slack "whole design at the start"

# GAIN COUNT
set cell_group count
set count u_lanes.gain_count
set pass_name [$pass_start getName]
set valid_name [$stage_valid getName]
add_cell nor2_2 eco_b_count_low [list A [bit $count 0] B [bit $count 1] Y u_lanes.gain_count_low]
add_cell nor2_2 eco_b_count_middle [list A [bit $count 2] B [bit $count 3] Y u_lanes.gain_count_middle]
add_cell and4_2 eco_b_gain_drop_shift [list A u_lanes.gain_count_low B u_lanes.gain_count_middle C [bit $count 4] D [bit $count 5] X u_lanes.gain_drop_shift]
# The count sits by its clock leaf, a few hundred microns from the stage 9
# gain cells, so its inverted flag reaches them through a large buffer.
add_cell nand4_2 eco_b_gain_keep_shift [list A u_lanes.gain_count_low B u_lanes.gain_count_middle C [bit $count 4] D [bit $count 5] Y u_lanes.gain_keep_shift_local]
add_cell buf_8 eco_b_gain_keep_shift_buffer [list A u_lanes.gain_keep_shift_local X u_lanes.gain_keep_shift]
add_cell and2b_1 eco_b_gain_step [list A_N u_lanes.gain_drop_shift B $valid_name X u_lanes.gain_step]

set carry u_lanes.gain_step
for {set i 0} {$i < 6} {incr i} {
    if {$i > 0} {
        set next_carry [bit u_lanes.gain_carry $i]
        add_cell and2_1 eco_b_count_carry_$i [list A $carry B [bit $count [expr {$i - 1}]] X $next_carry]
        set carry $next_carry
    }
    add_cell xor2_1 eco_b_count_sum_$i [list A [bit $count $i] B $carry X [bit u_lanes.gain_sum $i]]
    add_cell and2b_1 eco_b_count_next_$i [list A_N $pass_name B [bit u_lanes.gain_sum $i] X [bit u_lanes.gain_next $i]]
}

# GAIN DROP REGISTERS
# Scan flops, as every flop of stepping A is. SCD and SCE stay open until
# the flop joins a chain below.
set new_flops {}
for {set i 0} {$i < 6} {incr i} {
    lappend new_flops [add_cell sdfxtp_2 [dict get $register_names "gain_count\[$i\]"] \
        [list D [bit u_lanes.gain_next $i] Q [bit $count $i]]]
}
set cell_group drop
lappend new_flops [add_cell sdfxtp_2 [dict get $register_names gain_drop_loop] \
    [list D u_lanes.gain_drop_shift Q u_lanes.gain_drop_loop]]
add_cell inv_2 eco_b_gain_keep_loop [list A u_lanes.gain_drop_loop Y u_lanes.gain_keep_loop]

# GAIN CELLS
# With k a held gain and keep the inverted drop flag, max(k - 2, 0) is taken
# as
#   bit 0: k0 & (k1 | k2 | keep)
#   bit 1: k1 ? keep : k2 & !keep
#   bit 2: k2 & (k1 | keep)
# so that each held bit is one cell from its output, except k2 on bit 1.
set cell_group gain
set versions [dict create]
dict for {key bits} $held_gains {
    lassign [split $key _] lane gain
    lassign [lmap i {0 1 2} { [dict get $bits $i] getName }] k0 k1 k2
    foreach use [expr {$gain eq "kp" ? {shift loop} : {integral}}] {
        set stage [expr {$use eq "shift" ? "shift" : "loop"}]
        set keep u_lanes.gain_keep_$stage
        set gained u_lanes.u_lane_${lane}.${gain}_$stage
        set size [expr {$use eq "shift" ? 2 : 4}]
        add_cell o31a_$size eco_b_${key}_${use}_0 [list A1 $k1 A2 $k2 A3 $keep B1 $k0 X [bit $gained 0]]
        add_cell nor2b_1 eco_b_${key}_${use}_lowered [list A $keep B_N $k2 Y ${gained}_lowered]
        add_cell mux2_$size eco_b_${key}_${use}_1 [list A0 ${gained}_lowered A1 $keep S $k1 X [bit $gained 1]]
        add_cell o21a_$size eco_b_${key}_${use}_2 [list A1 $k1 A2 $keep B1 $k2 X [bit $gained 2]]
        for {set i 0} {$i < 3} {incr i} {
            dict set versions $key $i $use [$block findNet [bit $gained $i]]
        }
    }
}
puts "eco gain drop: [dict size $new_cells] cells"

# GAIN LOADS
# Every load of a held gain is sorted by the registers that it reaches. The
# stage 10 operands (named after the loop's wires) take the gain of stage 9,
# and the loop's error and integral take the gain of stage 10.
set register_uses {
    shift    {*.u_loop.multiples_p* *.u_loop.multiples_w* *.u_loop.top_* *.u_loop.p_diff_neg* *.copy_*_n10*}
    loop     {*.u_loop.phase_error_kp*}
    integral {*.u_loop.phase_integ* *.u_loop.integ_shift*}
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc register_use {iterm} {
    global register_uses
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} { return scan }
    foreach {use patterns} $register_uses {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $use }
        }
    }
    error "a held gain reaches $name/$pin, which takes no gain"
}

set reached [dict create]
proc reached_by {net} {
    global reached
    if {[dict exists $reached $net]} { return [dict get $reached $net] }
    dict set reached $net {}
    set found [dict create]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict set found [register_use $iterm] "[$inst getName]/[[$iterm getMTerm] getName]" 1
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            dict for {use pins} [reached_by [$output getNet]] {
                foreach pin [dict keys $pins] { dict set found $use $pin 1 }
            }
        }
    }
    if {[llength [$net getBTerms]]} { error "a held gain reaches the port of [$net getName]" }
    dict set reached $net $found
    return $found
}

proc load_uses {iterm} {
    set inst [$iterm getInst]
    if {[is_register $inst]} { return [dict create [register_use $iterm] 1] }
    set uses [dict create]
    dict for {use pins} [reached_by [[$inst getFirstOutput] getNet]] {
        dict set uses $use [dict size $pins]
    }
    return $uses
}

# Each load moves to the copy of the gain for its use. A load that serves
# several uses keeps the net for the use with the most registers. A buffer of
# that kind stays, and its loads of other uses go to the upstream copy. A
# gate of that kind is cloned once for each other use.
set moved_buffers 0
set moved_pins 0
set clones {}
proc split_loads {net copies own loads} {
    global block database new_cells clones moved_buffers moved_pins
    foreach iterm $loads {
        set inst [$iterm getInst]
        set uses [load_uses $iterm]
        if {[dict exists $uses scan]} {
            if {$own ne ""} { error "scan pin [$inst getName]/SCD hangs below the held gain's own net" }
            continue
        }
        set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $uses] 0]
        foreach use [dict keys $uses] {
            if {![dict exists $copies $use]} { error "[$inst getName] reaches $use registers, which this gain does not serve" }
        }
        if {$main ne $own} {
            connect_pin $iterm [dict get $copies $main]
            if {[is_buffer $inst]} { incr moved_buffers } else { incr moved_pins }
        }
        if {[dict size $uses] == 1} continue

        set outputs [lmap output [$inst getITerms] { expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? $output : [continue]} }]
        if {[llength $outputs] != 1 || [dict exists $clones $inst]} {
            error "[$inst getName] serves several uses and has several outputs or several gain inputs"
        }
        set output_net [[lindex $outputs 0] getNet]
        set below [dict create $main $output_net]
        foreach use [dict keys $uses] {
            if {$use eq $main} continue
            if {[is_buffer $inst]} {
                dict set below $use [dict get $copies $use]
                continue
            }
            if {[$block findNet [$inst getName]_$use] ne "NULL"} { error "clone [$inst getName]_$use has the name of a net" }
            set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$use]
            foreach pin [$inst getITerms] {
                if {[$pin getNet] eq "NULL" || [$pin isOutputSignal] || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
                [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
            connect_pin [$clone findITerm [[$iterm getMTerm] getName]] [dict get $copies $use]
            connect_pin [$clone findITerm [[[lindex $outputs 0] getMTerm] getName]] [signal_net [$output_net getName]_$use]
            $clone setLocation {*}[$inst getLocation]
            $clone setPlacementStatus PLACED
            dict set new_cells $clone gain
            dict lappend clones $inst $clone
            dict set below $use [[$clone getFirstOutput] getNet]
            puts "eco clone: [$inst getName] ([[$inst getMaster] getName]) keeps the $main gain, [$clone getName] takes the $use gain"
        }
        split_loads $output_net $below $main [input_loads $output_net]
    }
}

dict for {gain bits} $held_gains {
    dict for {i net} $bits {
        split_loads $net [dict get $versions $gain $i] "" [dict get $gain_loads $gain $i]
    }
}
puts "eco gain loads: $moved_buffers buffer inputs and $moved_pins gate pins moved, [dict size $clones] gates cloned"

# UNUSED GAIN CELLS
# Where every load of a held bit serves one use, the gain cell of the other
# use drives nothing (bit 0 of kp_shift and kp_loop on run p18's database).
# Such a cell goes, and so does a cell that fed only cells that went.
set unused 0
set found 1
while {$found} {
    set found 0
    dict for {inst group} $new_cells {
        if {$group ne "gain"} continue
        set net [[$inst getFirstOutput] getNet]
        if {[llength [input_loads $net]] || [llength [$net getBTerms]]} continue
        dict unset new_cells $inst
        dict unset touched_nets [$net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr unused
        set found 1
        break
    }
}
puts "eco gain cells without a load: $unused removed"

# PLACEMENT
# The gain cells start on their held gain registers, so that those small
# flops drive short wires. A clone starts on its original.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc mean_location {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_at {insts location} {
    foreach inst $insts {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}

proc group_cells {pattern} {
    global new_cells
    return [lmap inst [dict keys $new_cells] { expr {[regexp $pattern [$inst getName]] ? $inst : [continue]} }]
}

dict for {gain bits} $held_gains {
    set location [mean_location [lmap net [dict values $bits] { pin_location [$net getFirstOutput] }]]
    place_at [group_cells "^eco_b_${gain}_"] $location
}

# CLOCK LEAF
# The seven flops share one leaf of clk with no clock gate above it, since
# they load on every cycle. The leaf is the one whose driver is nearest the
# loop filter registers of both lanes (the registers that take KP and KI in
# stage 10), and the flops and the count logic start among its sinks.
proc clock_source {net gates} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?buf_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$gates && [regexp {__sdlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set filter_points {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    foreach pattern [concat [dict get $register_uses loop] [dict get $register_uses integral]] {
        if {[string match $pattern [$inst getName]]} {
            lappend filter_points [pin_location [$inst findITerm CLK]]
            break
        }
    }
}
if {![llength $filter_points]} { error "no loop filter register in the start database" }
lassign [mean_location $filter_points] filter_x filter_y

set free_leaf [dict create]
set leaf ""
foreach inst [$block getInsts] {
    if {[dict exists $new_cells $inst] || [$inst findITerm SCD] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $free_leaf $net]} continue
    dict set free_leaf $net 1
    if {[clock_source $net 0] ne $scan_core_clock} continue
    lassign [pin_location [$net getFirstOutput]] x y
    set distance [expr {abs($x - $filter_x) + abs($y - $filter_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
if {$leaf eq ""} { error "no leaf of $scan_core_clock without a clock gate" }
set leaf_sinks [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? [pin_location $iterm] : [continue]} }]
set leaf_location [mean_location $leaf_sinks]
puts [format "eco clock: leaf %s, driven by %s, %.1f um from the loop filter registers, %d loads" [$leaf getName] \
    [[[$leaf getFirstOutput] getInst] getName] [expr {double($leaf_distance) / $dbu}] [llength $leaf_sinks]]

dict for {inst group} $new_cells {
    if {$group in {count drop}} { place_at $inst $leaf_location }
}
foreach inst $new_flops {
    connect_pin [$inst findITerm CLK] $leaf
}

# LEGALIZATION
# Every old cell is locked, so only the new ones move.
proc legalize_new_cells {} {
    global block new_cells tie_master conb_padding max_displacement
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

legalize_new_cells

set new_clock_pins 0
set clock_pins 0
foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    incr clock_pins
    if {[lsearch -exact $new_flops [$iterm getInst]] >= 0} { incr new_clock_pins }
}
set farthest [tcl::mathfunc::max {*}[lmap inst $new_flops {
    lassign [pin_location [$inst findITerm CLK]] x y
    expr {abs($x - [lindex $leaf_location 0]) + abs($y - [lindex $leaf_location 1])}
}]]
puts [format "eco clock: %s drives %d clock pins, %d of them new, the farthest new one %.1f um from the leaf's centre" \
    [$leaf getName] $clock_pins $new_clock_pins [expr {double($farthest) / $dbu}]]
if {$new_clock_pins != [llength $new_flops]} { error "[$leaf getName] drives $new_clock_pins of the [llength $new_flops] new flops" }

proc nearest {inst candidates} {
    lassign [pin_location [$inst findITerm CLK]] x y
    set order {}
    foreach candidate $candidates {
        lassign $candidate other other_x other_y
        lappend order [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    }
    return [lsort -integer -index 1 $order]
}

# SCAN CHAINS
# A new flop goes into a core chain between its nearest chain flop and that
# flop's successor, and takes the nearest flop's scan enable. It never goes
# last, and never beside the first stage of a crossing, whose flop takes D
# from a flop of the other clock, or a constant D with its reset from a
# port.
set chains [dict create]
set headers [dict create]
set chain_list build/ercolano/reports/5_scan_chains.txt
if {[info exists ::env(ECO_CHAINS)]} { set chain_list $::env(ECO_CHAINS) }
set channel [open $chain_list r]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
        dict set headers [lindex $line 1] [lrange $line 2 end-1]
    } elseif {[llength $line] == 3} {
        dict lappend chains [lindex $line 0] [lindex $line 2]
    }
}
close $channel

proc data_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return port }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc first_stage {inst} {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source eq "" || $source eq "port"} { return 0 }
    if {[$source findITerm SCD] ne "NULL"} {
        return [expr {[clock_source [[$source findITerm CLK] getNet] 1] ne [clock_source [[$inst findITerm CLK] getNet] 1]}]
    }
    if {[string match *__conb_* [[$source getMaster] getName]]} {
        foreach pin {RESET_B SET_B} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [data_source [$iterm getNet]] eq "port"} { return 1 }
        }
    }
    return 0
}

set chain_flops {}
dict for {chain names} $chains {
    if {$chain >= $scan_core_chains} continue
    foreach name $names {
        set inst [find_inst $name]
        lappend chain_flops [list $inst {*}[pin_location [$inst findITerm CLK]]]
    }
}

set scan_successors {}
foreach inst $new_flops {
    set chain ""
    foreach candidate [nearest $inst $chain_flops] {
        set previous [lindex $candidate 0]
        dict for {number names} $chains {
            set position [lsearch -exact $names [$previous getName]]
            if {$position >= 0} break
        }
        if {$number >= $scan_core_chains || $position == [llength $names] - 1} continue
        set next [find_inst [lindex $names [expr {$position + 1}]]]
        if {[first_stage $previous] || [first_stage $next]} continue
        set chain $number
        break
    }
    if {$chain eq ""} { error "no place in a core chain for [$inst getName]" }
    connect_pin [$inst findITerm SCD] [[$next findITerm SCD] getNet]
    connect_pin [$inst findITerm SCE] [[$previous findITerm SCE] getNet]
    connect_pin [$next findITerm SCD] [[$inst findITerm Q] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$position + 1}] [$inst getName]]
    lappend chain_flops [list $inst {*}[pin_location [$inst findITerm CLK]]]
    lappend scan_successors $next
    puts "eco scan: [$inst getName] in chain $chain between [$previous getName] and [$next getName]"
}

# CHAIN LIST
set channel [open $report_dir/5_scan_chains.txt w]
dict for {chain names} $chains {
    puts $channel [list chain $chain {*}[dict get $headers $chain] [llength $names]]
    set position 0
    foreach name $names {
        puts $channel [list $chain $position $name]
        incr position
    }
}
close $channel

# HOLD ON THE SCAN LINKS
# A new link can join flops on leaves of different latency with a few
# microns of wire, so every link into or out of a new flop that misses hold
# at the fast corner, with the flow's hold margin, gets a delay cell ahead of
# its SCD pin, for up to three rounds.
set cell_group hold
set hold_cells 0
set link_ends [lsort -unique [concat $new_flops $scan_successors]]
foreach round {1 2 3} {
    estimate_parasitics -placement
    set short_links {}
    foreach inst $link_ends {
        set ends [find_timing_paths -path_delay min -scenes fast -to [sta::find_pin [$inst getName]/SCD]]
        if {[llength $ends] && [[lindex $ends 0] slack] < $hold_margin * 1e-9} {
            lappend short_links $inst [[lindex $ends 0] slack]
        }
    }
    if {![llength $short_links]} break
    foreach {inst slack} $short_links {
        set scd [$inst findITerm SCD]
        set name eco_b_scan_hold_[incr hold_cells]
        add_cell dlygate4sd3_1 $name [list A [[$scd getNet] getName] X ${name}_scd]
        connect_pin $scd [signal_net ${name}_scd]
        place_at [$block findInst $name] [$inst getLocation]
        puts [format "eco scan hold: %s ahead of %s/SCD, hold slack %.3f ns" $name [$inst getName] [expr {$slack * 1e9}]]
    }
    legalize_new_cells
}
puts "eco scan hold: $hold_cells delay cells"

# ROUTING
# The touched nets lose their wires and get new guides from the incremental
# global route, and the detailed router then routes every net without wires
# on the start's route. A global-routed start stops before the detailed route.
# On a start that was routed with overflow or with its detailed route cut
# short, the same switches as stages 10 and 11 let the ECO finish, and their
# warnings stay in the log.
set incremental_args {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    set incremental_args -allow_congestion
    puts "WARNING global route may leave overflow (ROUTE_ALLOW_CONGESTION)"
}
if {$guided} {
    global_route -end_incremental {*}$incremental_args -congestion_report_file $report_dir/eco_congestion.rpt
    if {$routed} {
        lassign [restore_wires [dict keys $touched_nets]] unrouted attached
        puts "eco routing: $unrouted touched nets lose their wires, $attached wires attached again"
    }
}

if {$routed} {
    if {[info exists ::env(ROUTE_END_ITERATION)]} {
        set route_end_iteration $::env(ROUTE_END_ITERATION)
        set antenna_route_rounds 0
        puts "WARNING detailed route stops after iteration $route_end_iteration, without antenna rounds (ROUTE_END_ITERATION)"
    }
    set route_args [list -droute_end_iter $route_end_iteration -output_drc $report_dir/eco_route_drc.rpt -verbose 1]
    detailed_route {*}$route_args

    # ANTENNAS
    set antenna_round 0
    while {[check_antennas -report_file $report_dir/eco_antenna.rpt] > 0 && $antenna_round < $antenna_route_rounds} {
        incr antenna_round
        repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
        detailed_route {*}$route_args
    }
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $diode_master && ![dict exists $start_cells [$inst getName]]} { incr diodes }
    }
    puts "eco antennas: $antenna_round repair rounds, $diodes diodes added"
    set violations 0
    if {[file exists $report_dir/eco_route_drc.rpt]} {
        set channel [open $report_dir/eco_route_drc.rpt r]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "eco router violations: $violations"
} elseif {$guided} {
    puts "eco routing: no detailed route in the start, so none for the touched nets"
}
if {$fillers} {
    filler_placement [concat $decap_masters $filler_masters]
}

# TIMING OF THE NEW PATHS
# Placement parasitics, as at the start. After an incremental pass the
# global router holds only the nets that it rerouted, and its estimate
# leaves every other net without wire.
estimate_parasitics -placement
set gain_outputs [dict create shift {} loop {}]
dict for {inst -} $new_cells {
    if {[regexp {^eco_b_[ab]_k[pi]_(shift|loop|integral)_[0-2]$} [$inst getName] -> use]} {
        dict lappend gain_outputs [expr {$use eq "shift" ? "shift" : "loop"}] [sta::find_pin [$inst getName]/X]
    }
}
set flop_inputs [lmap inst $new_flops { sta::find_pin [$inst getName]/D }]
set scan_inputs [lmap inst $link_ends { sta::find_pin [$inst getName]/SCD }]
report_slack "gain of stage 9" -through [dict get $gain_outputs shift]
report_slack "gains of stage 10" -through [dict get $gain_outputs loop]
report_slack "gain count" -to $flop_inputs
report_slack "scan links" -to $scan_inputs
report_design_slack "whole design"

# COUNTS
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set removed [llength [lmap name [dict keys $start_cells] { expr {[dict exists $present $name] ? [continue] : $name} }]]
puts "cells added $added, removed $removed, resized $resized, moved $moved; nets touched [dict size $touched_nets]"
if {$added + $moved > 200} { error "the ECO adds or moves [expr {$added + $moved}] cells, over 200" }

# CHECKS
global_connect
check_placement
if {$routed} {
    foreach net [list $power_net $ground_net] {
        check_power_grid -net $net
    }
    puts "eco antenna violations: [check_antennas -report_file $report_dir/eco_final_antenna.rpt]"
}

# FINAL DATABASE, DEF AND NETLIST
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
report_design_area
