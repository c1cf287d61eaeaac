set input_db 4_scan.odb
source flow/load.tcl

# ROUTING MODEL
# The global-routing layer adjustments are set only for the second
# placement's routability mode below, whose inflation is capped: read by the
# first placement, they make the placer inflate cells and overfill the rest.
set_routing_layers -signal $signal_layers -clock $clock_layers

# MARGIN BLOCKAGES
# The margins between each slot buffer's macros and the core edge, on every
# side away from the hub, are thin rows far from the logic. The placer fills
# them with spread cells, which the legalizer then strings out along them for
# hundreds of microns. They are blocked for global placement only, so that
# repair buffers and the legalizer can still use them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set notch_x [expr {round($quadrant_width * $dbu)}]
set notch_y [expr {round($quadrant_height * $dbu)}]
set margin_blockages {}
foreach {quadrant hub_side} {northwest south southeast west} {
    set low_x [expr {$quadrant eq "northwest" ? [$core xMin] : $notch_x}]
    set high_x [expr {$quadrant eq "northwest" ? $notch_x : [$core xMax]}]
    set low_y [expr {$quadrant eq "northwest" ? $notch_y : [$core yMin]}]
    set high_y [expr {$quadrant eq "northwest" ? [$core yMax] : $notch_y}]
    set macro_low_x $high_x
    set macro_low_y $high_y
    set macro_high_x $low_x
    set macro_high_y $low_y
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $low_x || [$box xMax] > $high_x || [$box yMin] < $low_y || [$box yMax] > $high_y} continue
        set macro_low_x [expr {min($macro_low_x, [$box xMin] - $halo_dbu)}]
        set macro_low_y [expr {min($macro_low_y, [$box yMin] - $halo_dbu)}]
        set macro_high_x [expr {max($macro_high_x, [$box xMax] + $halo_dbu)}]
        set macro_high_y [expr {max($macro_high_y, [$box yMax] + $halo_dbu)}]
    }
    set strips [dict create \
        south [list $low_x $low_y $high_x $macro_low_y] \
        north [list $low_x $macro_high_y $high_x $high_y] \
        west [list $low_x $low_y $macro_low_x $high_y] \
        east [list $macro_high_x $low_y $high_x $high_y]]
    dict for {side strip} $strips {
        lassign $strip x1 y1 x2 y2
        if {$side eq $hub_side || $x2 <= $x1 || $y2 <= $y1} continue
        lappend margin_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    }

    # Logic that the placer spreads into a quadrant's inner channels reaches
    # the hub across the macros. The NW quadrant is blocked above its south
    # margin, and the SE quadrant east of its west margin. In c12 lane logic
    # placed in the SE middle channel's western half reached the hub over
    # the macros' corners. The macros' own registers are moved to their pins
    # afterwards.
    if {$quadrant eq "northwest"} {
        lappend margin_blockages [odb::dbBlockage_create $block $low_x $macro_low_y $high_x $high_y]
    } else {
        lappend margin_blockages [odb::dbBlockage_create $block $macro_low_x $low_y $high_x $high_y]
    }
}

# HUB CHANNEL AND FOOT
# The channel between the hub's two macros and the rows under them are
# blocked for global placement too. Its last global route on c26 overflowed
# by one track at the channel's mouth (x 510 to 566 um, on the macros' top
# edge), where the nets of the cells that the placer had spread into the
# channel's 40 um of rows leave it, and under the decision store (x 800 to
# 814 um, y 34 to 48 um), on the clock net of the registers that it had put
# in the four rows below the macro; the first route's 140 overflowed gcells
# held 37 under the decision store and 16 at the channel's mouth. The
# macros' own pins in the channel and on their south edges keep the
# tracks.
set hub_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *u_pattern_lib* [$inst getName]] || [string match *u_decision_store* [$inst getName]]} {
        lappend hub_boxes [$inst getBBox]
    }
}
if {[llength $hub_boxes] != 2} {
    error "expected the hub's two macros, found [llength $hub_boxes]"
}
proc box_low_x {first second} {
    return [expr {[$first xMin] - [$second xMin]}]
}
lassign [lsort -command box_low_x $hub_boxes] west_macro east_macro
set hub_top [expr {max([$west_macro yMax], [$east_macro yMax]) + $halo_dbu}]
set hub_bottom [expr {min([$west_macro yMin], [$east_macro yMin])}]
lappend margin_blockages [odb::dbBlockage_create $block \
    [$west_macro xMax] [$core yMin] [$east_macro xMin] $hub_top]
lappend margin_blockages [odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$west_macro xMin] - $halo_dbu)}] [$core yMin] \
    [expr {[$east_macro xMax] + $halo_dbu}] $hub_bottom]
puts [format "hub channel blocked: x %.1f to %.1f um, y up to %.1f um; foot up to %.1f um" \
    [expr {[$west_macro xMax] / double($dbu)}] [expr {[$east_macro xMin] / double($dbu)}] \
    [expr {$hub_top / double($dbu)}] [expr {$hub_bottom / double($dbu)}]]

# GLOBAL PLACEMENT
# conb_1 next to some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
global_placement -density $place_density

# PHASE LOOPS
# A first placement spreads each phase loop over its lane, and the loop then
# misses its one-cycle budget on wire alone. A loop is its registers and the
# logic that feeds them, traced back to the next registers. Each loop is
# gathered into a square box at the centroid of its first placement, sized for
# its cells at loop_region_density.
set register_only_pins {CLK SCD SCE RESET_B SET_B}
set regions {}
foreach pattern $loop_registers {
    set members {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend queue $inst
            set seen([$inst getName]) 1
        }
    }
    if {![llength $queue]} {
        error "no register matches the loop pattern $pattern"
    }
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lreplace $queue end end]
        lappend members $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $register_only_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[info exists seen([$source getName])]} continue
            set seen([$source getName]) 1
            set master [$source getMaster]
            if {[$master isSequential] || [$master getName] eq $tie_master} continue
            lappend queue $source
        }
    }
    array unset seen

    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        lassign [$inst getLocation] x y
        set area [expr {$area + $cell_area}]
        set sum_x [expr {$sum_x + $cell_area * $x / $dbu}]
        set sum_y [expr {$sum_y + $cell_area * $y / $dbu}]
    }
    set side [expr {sqrt($area / $loop_region_density)}]
    set center_x [expr {$sum_x / $area}]
    set center_y [expr {$sum_y / $area}]
    lappend regions [list $pattern $members $area $side $center_x $center_y]
}

# Boxes stay inside the hub, above the hub macros' halos, and apart from
# each other. They also keep loop_region_edge from the hub's north edge and
# loop_region_east_edge from its east edge. A loop placed against the east
# edge spread into the thin rows above the SE macros, and one placed within
# 100 um of it shared its rows with the buffers of the nets to slot buffer 1,
# so that the legalizer moved its upsized cells by hundreds of microns.
set hub_low_y [expr {$macro_margin + [[[ord::get_db] findMaster $sram_small] getHeight] / double($dbu) + $macro_halo + $loop_region_gap}]
set hub_high_x [expr {$quadrant_width - $core_margin_x - $loop_region_east_edge}]
set hub_high_y [expr {$quadrant_height - $core_margin_y - $loop_region_edge}]
proc compare_location {axis first second} {
    set a [lindex [$first getLocation] $axis]
    set b [lindex [$second getLocation] $axis]
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# Boxes are placed from east to west by centroid, so that the loop whose
# lane lies east takes the east place and the other moves west. Taken by
# area, c25's lane B loop (14,240 cells against lane A's 13,941) took the
# place east of x 639 um, lane A's box went 900 um west of its centroid
# (x 191 to 609 um for a centroid at 1,326 um), the legalized half perimeter
# rose 7% after the tree, and the first global route left 1,498 overflows
# (c17: 0).
set placed_boxes {}
foreach region [lsort -real -decreasing -index 4 $regions] {
    lassign $region pattern members area side center_x center_y
    set low_x [expr {max($core_margin_x + $loop_region_gap, min($center_x - $side / 2, $hub_high_x - $side))}]
    set low_y [expr {max($hub_low_y, min($center_y - $side / 2, $hub_high_y - $side))}]

    # A box that meets one placed before it moves to the nearest free side.
    foreach box $placed_boxes {
        lassign $box other_low_x other_low_y other_high_x other_high_y
        if {$low_x >= $other_high_x + $loop_region_gap || $low_x + $side <= $other_low_x - $loop_region_gap
                || $low_y >= $other_high_y + $loop_region_gap || $low_y + $side <= $other_low_y - $loop_region_gap} continue
        set best {}
        foreach {x y} [list \
                [expr {$other_low_x - $loop_region_gap - $side}] $low_y \
                [expr {$other_high_x + $loop_region_gap}] $low_y \
                $low_x [expr {$other_low_y - $loop_region_gap - $side}] \
                $low_x [expr {$other_high_y + $loop_region_gap}]] {
            if {$x < $core_margin_x + $loop_region_gap || $x + $side > $hub_high_x
                    || $y < $hub_low_y || $y + $side > $hub_high_y} continue
            set move [expr {abs($x - $low_x) + abs($y - $low_y)}]
            if {$best eq "" || $move < [lindex $best 0]} { set best [list $move $x $y] }
        }
        if {$best eq ""} {
            error "the box of $pattern does not fit in the hub"
        }
        lassign $best move low_x low_y
    }
    set high_x [expr {$low_x + $side}]
    set high_y [expr {$low_y + $side}]
    lappend placed_boxes [list $low_x $low_y $high_x $high_y]
    puts [format "%s: centroid %.1f %.1f" $pattern $center_x $center_y]

    # The cells are dealt into the box's rows in order of height, then spread
    # along each row in order of x, so that none overlaps another. Logic
    # shared by both loops stays in the first box.
    set free {}
    foreach inst $members {
        if {![info exists moved([$inst getName])]} { lappend free $inst }
        set moved([$inst getName]) 1
    }
    set count [llength $free]
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set row_count [expr {int($side / $row_height)}]
    set row_low_y [expr {ceil($low_y / $row_height) * $row_height}]
    set sorted [lsort -command [list compare_location 1] $free]
    for {set row 0} {$row < $row_count} {incr row} {
        set first [expr {$row * $count / $row_count}]
        set last [expr {($row + 1) * $count / $row_count - 1}]
        set cells [lsort -command [list compare_location 0] [lrange $sorted $first $last]]
        set width 0.0
        foreach inst $cells { set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}] }
        set gap [expr {max(0.0, ($side - $width) / ([llength $cells] + 1))}]
        set x [expr {$low_x + $gap}]
        set y [expr {$row_low_y + $row * $row_height}]
        foreach inst $cells {
            set site_x [expr {round($x / $site_width) * $site_width}]
            $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($y * $dbu)}]
            set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $gap}]
        }
    }
    puts [format "%s: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" $pattern $count $area \
        $low_x $low_y $high_x $high_y]
}

# The placer then starts again from these positions without its initial
# placement, so that each loop's connected cells find each other inside their
# compact start. Held in their boxes instead, the loops missed by 2.4 ns more
# after repair_design, and the placer's fences count every macro of the die
# against a fence's free area and then diverge.

# The second placement is routability driven: the placer reads the global
# route's layer adjustments for its congestion estimate and inflates cells in
# congested bins, up to routability_max_density. Uncapped it added 37% of
# placement area and spread the loops (p14); capped, 16.5%, and global route
# fell from 3,018 to 2,787 overflows on the placement and from 7,329 to 5,359
# with the tree (a3, d23).
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -skip_initial_place -routability_driven \
    -routability_max_density $routability_max_density

# MACRO REGISTERS
# Each slot-buffer register that drives a macro pin, or takes its data from
# one, is moved just outside the halo beside that pin, directly or through
# one inverter or buffer. The legalizer later spreads the registers that
# share a spot along the nearest rows.
proc macro_pin_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[[$other getInst] isBlock]} { return $other }
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst] || [[$inst getMaster] isSequential]} continue
        if {![regexp {__(inv|buf|clkbuf|clkinv)_} [[$inst getMaster] getName]]} continue
        foreach next [$inst getITerms] {
            if {[$next getSigType] ne "SIGNAL" || $next eq $other} continue
            set far [$next getNet]
            if {$far eq "NULL"} continue
            foreach pin [$far getITerms] {
                if {[[$pin getInst] isBlock]} { return $pin }
            }
        }
    }
    return ""
}

set moved_registers 0
set step [expr {round(($macro_halo + 3.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match u_slot_buffer.* [$inst getName]] || [$inst isBlock] || ![[$inst getMaster] isSequential]} continue
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $register_only_pins} continue
        set pin [macro_pin_of $iterm]
        if {$pin ne ""} break
    }
    if {$pin eq ""} continue
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edge_distance [dict create \
        south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}] \
        west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]
    switch $edge {
        south { set y [expr {[$macro yMin] - $step}] }
        north { set y [expr {[$macro yMax] + $step}] }
        west { set x [expr {[$macro xMin] - $step}] }
        east { set x [expr {[$macro xMax] + $step}] }
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    incr moved_registers
}
puts "macro registers moved to their pins: $moved_registers"
if {$moved_registers == 0} {
    error "no slot-buffer register was found beside a macro pin"
}

foreach blockage $margin_blockages {
    odb::dbBlockage_destroy $blockage
}

# CONSTRAINT CHECKS
# Every endpoint must be timed and every register clocked. The scan inputs
# of the flops stay unconnected until the chains are stitched, so a pin
# without a net is not counted.
estimate_parasitics -placement
set setup_report $report_dir/5_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set channel [open $setup_report r]
set problems {}
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} continue
    lappend problems $name
}
close $channel
if {[llength $problems]} {
    error "check_setup: [llength $problems] unconstrained endpoints, unclocked registers or loops, for example [lrange $problems 0 9]"
}

report_design_area
write_db $build_dir/5_place_global.odb
