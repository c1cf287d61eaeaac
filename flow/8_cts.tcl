set input_db 7_place_detail.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK GATES AND THEIR TREES
# A bank's registers are spread over the hub, and one gate drives only
# gate_cluster_load within the sign-off's clock slew limit. Each gate
# therefore drives a small tree of its own: its registers are cut into
# leaves of clock buffers by halving the longer side of their bounding box
# until each leaf's estimated load fits, and the leaves into mid buffers in
# the same way, until the gate's own load fits. Only where the buffers lie
# too far apart to share a driver does the gate get copies, each at the
# centre of its loads. A gate that drives other gates (synthesis puts its
# bank gates behind the RTL's lane gates) gets copies of its own for those
# loads alone, so that each copy drives gates only or buffers and
# registers only.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc cluster_pins {pins size span_limit {load_limit 0} {pin_load ""}} {
    if {$pin_load eq ""} { set pin_load $::gate_register_load }
    if {[llength $pins] <= 1} { return [list $pins] }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {[llength $pins] * $pin_load + double($span_x + $span_y) / $::dbu * $::gate_wire_load}]
    if {[llength $pins] <= $size && ($span_limit == 0 || $span_x + $span_y <= $span_limit)
        && ($load_limit == 0 || $load <= $load_limit)} {
        return [list $pins]
    }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed {}
    foreach pin $pins {
        lappend keyed [list [lindex [pin_xy $pin] $axis] $pin]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span_limit $load_limit $pin_load] \
        [cluster_pins [lrange $sorted $half end] $size $span_limit $load_limit $pin_load]]
}

proc centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc move_pins {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

# One level of a gate's tree: a buffer for each cluster of pins, at its
# centre. Returns the buffers' inputs, or the pins themselves where the
# level would not reduce their count.
proc gate_buffer_level {pins pin_load master load_limit size} {
    set clusters [cluster_pins $pins $size 0 $load_limit $pin_load]
    if {[llength $clusters] >= [llength $pins]} { return $pins }
    set block [ord::get_db_block]
    set inputs {}
    foreach cluster $clusters {
        set name clk_gate_buffer_[incr ::gate_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        lassign [centre $cluster] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        move_pins $cluster $net
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# The gate, or a copy of it, for each cluster of pins that its drive holds.
proc gate_copies {gate net pins pin_load} {
    set block [ord::get_db_block]
    set first 1
    foreach cluster [cluster_pins $pins $::gate_cluster_size 0 $::gate_cluster_load $pin_load] {
        if {$first} {
            set driver $gate
            move_pins $cluster $net
            set first 0
        } else {
            set driver [odb::dbInst_create $block $::gate_master [$gate getName]_copy[incr ::gate_copy_count]]
            foreach pin {CLK GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set cluster_net [odb::dbNet_create $block [$driver getName]_clk]
            $cluster_net setSigType CLOCK
            [$driver findITerm GCLK] connect $cluster_net
            move_pins $cluster $cluster_net
            incr ::gate_copies
        }
        lassign [centre $cluster] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
    }
}

set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates { $gate swapMaster $gate_master }

# Gates that drive gates come last, so that they see their loads' copies.
set bank_gates {}
set lane_gates {}
foreach gate $gates {
    set drives_gates 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $gate_master && [[$iterm getMTerm] getName] eq "CLK"} { set drives_gates 1 }
    }
    if {$drives_gates} { lappend lane_gates $gate } else { lappend bank_gates $gate }
}
set gate_buffers 0
set gate_copies 0
set gate_copy_count 0
foreach gate [concat $bank_gates $lane_gates] {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set registers {}
    set gate_loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        if {[[$iterm getInst] getMaster] eq $gate_master} {
            lappend gate_loads $iterm
        } else {
            lappend registers $iterm
        }
    }
    if {[llength $gate_loads]} {
        set upstream_net $net
        if {[llength $registers]} {
            set upstream [odb::dbInst_create $block $gate_master [$gate getName]_copy[incr gate_copy_count]]
            foreach pin {CLK GATE SCE} {
                [$upstream findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set upstream_net [odb::dbNet_create $block [$upstream getName]_clk]
            $upstream_net setSigType CLOCK
            [$upstream findITerm GCLK] connect $upstream_net
            move_pins $gate_loads $upstream_net
            incr gate_copies
        } else {
            set upstream $gate
        }
        gate_copies $upstream $upstream_net $gate_loads $gate_clock_pin_load
    }
    if {![llength $registers]} continue
    set pins $registers
    set pin_load $gate_register_load
    if {[llength [cluster_pins $pins $gate_cluster_size 0 $gate_cluster_load $pin_load]] > 1} {
        set pins [gate_buffer_level $registers $pin_load $gate_leaf_buffer $gate_leaf_load $gate_leaf_size]
        if {$pins ne $registers} { set pin_load $gate_leaf_pin_load }
    }
    while {[llength [cluster_pins $pins $gate_cluster_size 0 $gate_cluster_load $pin_load]] > 1} {
        set inputs [gate_buffer_level $pins $pin_load $gate_mid_buffer $gate_mid_load $gate_leaf_size]
        if {$inputs eq $pins} break
        set pins $inputs
        set pin_load $gate_mid_pin_load
    }
    gate_copies $gate $net $pins $pin_load
}
puts "clock gates: [llength $gates] ([llength $lane_gates] driving gates), copies added: $gate_copies, buffers under them: $gate_buffers"

# ROOT BUFFER AT THE PORT
# The port is modelled with a small driver, so the root buffer sits beside
# the pin and the port net stays a few microns long.
set port_net [$block findNet clk]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_root_buffer]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set dbu [$block getDefUnits]
$root setLocation [expr {$pin_x + round($clock_root_offset * $dbu)}] [expr {$pin_y - round($clock_root_offset * $dbu)}]
$root setPlacementStatus PLACED

# CLOCK TREE OF clk
# Every sink of clk (the gates' clock pins, the free registers and the SRAM
# clock pins) is dealt into leaves of at most clock_leaf_size sinks by halving
# the longer side of their bounding box, and the leaves into branches of at
# most clock_branch_size, each within its span, and the branches into groups
# of at most clock_group_size. Each group is fed from the root through a
# chain of trunk buffers of its own. Every chain has as many buffers as the
# longest needs at clock_trunk_spacing, so the groups arrive close together
# before the balancing below evens them out. A buffer that would land on a macro or
# its halo is moved to the halo's nearest edge.
set macro_boxes {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc off_macros {x y} {
    global macro_boxes dbu
    set step [expr {round(2.0 * $dbu)}]
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set moves [list [list [expr {$x - $x1}] [expr {$x1 - $step}] $y] [list [expr {$x2 - $x}] [expr {$x2 + $step}] $y] \
            [list [expr {$y - $y1}] $x [expr {$y1 - $step}]] [list [expr {$y2 - $y}] $x [expr {$y2 + $step}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc add_clock_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [off_macros $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$input_net ne ""} { [$buffer findITerm A] connect $input_net }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    return $buffer
}

proc drive_group {buffer pins} {
    set net [[$buffer findITerm X] getNet]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root} { lappend sinks $iterm }
}
# A leaf takes sinks of one kind only: registers and SRAM pins, gates, or
# gates that drive gates. Each kind arrives one gate later than the one
# before, so the balancing can delay a whole leaf instead of its sinks one
# by one. The sinks of each phase loop (its registers, and the gates in
# front of them) get leaves of their own, and all of a loop's leaves hang
# on one branch, so that the loop's paths share the tree down to the leaves.
proc sink_registers {iterm} {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $::gate_master} {
        set output [$inst findITerm GCLK]
    } elseif {[string match clk_gate_buffer_* [$inst getName]]} {
        set output [$inst findITerm X]
    } else {
        return [list [$inst getName]]
    }
    set names {}
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        lappend names {*}[sink_registers $load]
    }
    return $names
}

proc sink_kind {iterm} {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $::gate_master} { return 0 }
    set output [$inst findITerm GCLK]
    foreach load [[$output getNet] getITerms] {
        if {[[$load getInst] getMaster] eq $::gate_master && [[$load getMTerm] getName] eq "CLK"} { return 2 }
    }
    return 1
}

proc make_leaves {members} {
    global clock_leaf_size clock_leaf_span clock_leaf_buffer dbu
    set kinds [dict create 0 {} 1 {} 2 {}]
    foreach iterm $members { dict lappend kinds [sink_kind $iterm] $iterm }
    set inputs {}
    dict for {kind group_members} $kinds {
        if {![llength $group_members]} continue
        foreach group [cluster_pins $group_members $clock_leaf_size [expr {round($clock_leaf_span * $dbu)}]] {
            lassign [centre $group] x y
            set leaf [add_clock_buffer $clock_leaf_buffer clk_leaf_[incr ::leaf_count] $x $y ""]
            drive_group $leaf $group
            lappend inputs [$leaf findITerm A]
        }
    }
    return $inputs
}

set loop_sinks {}
set other_sinks {}
foreach iterm $sinks {
    set owner ""
    foreach patterns $loop_branches {
        foreach name [sink_registers $iterm] {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set owner [lindex $patterns 0] }
            }
        }
    }
    if {$owner eq ""} {
        lappend other_sinks $iterm
    } else {
        dict lappend loop_sinks $owner $iterm
    }
}
set leaf_count 0
set branch_inputs {}
set branch_count 0
dict for {pattern members} $loop_sinks {
    set leaves [make_leaves $members]
    lassign [centre $leaves] x y
    set branch [add_clock_buffer $clock_trunk_buffer clk_branch_[incr branch_count] $x $y ""]
    drive_group $branch $leaves
    lappend branch_inputs [$branch findITerm A]
    puts "loop branch for $pattern: [llength $members] sinks, [llength $leaves] leaves"
}
foreach group [cluster_pins [make_leaves $other_sinks] $clock_branch_size [expr {round($clock_branch_span * $dbu)}]] {
    lassign [centre $group] x y
    set branch [add_clock_buffer $clock_trunk_buffer clk_branch_[incr branch_count] $x $y ""]
    drive_group $branch $group
    lappend branch_inputs [$branch findITerm A]
}

# TRUNK
# Branches near each other share a trunk chain, so that paths between them
# share its variation. The chain's first buffer stands beside the root and
# its last at the centre of its branches, which it drives.
set groups [cluster_pins $branch_inputs $clock_group_size [expr {round($clock_group_span * $dbu)}]]
lassign [$root getLocation] root_x root_y
set longest 0
foreach group $groups {
    lassign [centre $group] x y
    set longest [expr {max($longest, abs($x - $root_x) + abs($y - $root_y))}]
}
set stages [expr {int(ceil($longest / ($clock_trunk_spacing * $dbu))) + 1}]
set trunk_count 0
foreach group $groups {
    lassign [centre $group] x y
    set run_x [expr {$x - $root_x}]
    set run_y [expr {$y - $root_y}]
    set length [expr {abs($run_x) + abs($run_y)}]
    set net $root_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages - 1)}]
        if {$along <= abs($run_x)} {
            set stage_x [expr {$root_x + round(($run_x < 0 ? -1 : 1) * $along)}]
            set stage_y $root_y
        } else {
            set stage_x $x
            set stage_y [expr {$root_y + round(($run_y < 0 ? -1 : 1) * ($along - abs($run_x)))}]
        }
        set buffer [add_clock_buffer $clock_trunk_buffer clk_trunk_[incr trunk_count] $stage_x $stage_y $net]
        set net [[$buffer findITerm X] getNet]
    }
    drive_group $buffer $group
}
puts [format "clk tree: %d sinks, %d leaves, %d branches, %d trunk chains of %d buffers over %.0f um" \
    [llength $sinks] $leaf_count $branch_count [llength $groups] $stages [expr {$longest / double($dbu)}]]

# CLOCK TREE OF pclk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets pclk
set_propagated_clock [all_clocks]

set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement -max_displacement $max_displacement

# BRANCH BALANCING
source flow/clock_balance.tcl
set ::balance_prefix balance
balance_clocks placement $balance_fractions

# LEGALIZATION
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
foreach clock_name {clk pclk} {
    set arrivals [dict values [sink_arrivals $clock_name]]
    puts [format "%s sinks at the slow corner: %.3f to %.3f ns" $clock_name \
        [expr {[tcl::mathfunc::min {*}$arrivals] * 1e9}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e9}]]
}
report_cts -out_file $report_dir/8_cts.rpt
write_db $build_dir/8_cts.odb
