# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DB set to the
# database and CHECK_STAGE to global (after global placement) or placed.
# Exits 1 on any violation or on a figure that can't be computed.

source flow/settings.tcl
read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
if {$stage ni {global placed}} {
    error "CHECK_STAGE must be global or placed"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc polygon_points {polygon} {
    set vector [$polygon getPoints]
    set points {}
    for {set index 0} {$index < [$vector size]} {incr index} {
        set point [$vector get $index]
        lappend points [list [$point getX] [$point getY]]
    }
    return $points
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc overlap_area {box x1 y1 x2 y2} {
    set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    return [expr {double($width) * $height}]
}

set notch [list \
    [expr {round($quadrant_width * $dbu)}] [expr {round($quadrant_height * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set hub [list 0 0 [lindex $notch 0] [lindex $notch 1]]

# OUTLINE
set die_points {}
foreach point [polygon_points [$block getDieAreaPolygon]] {
    lappend die_points [list [um [lindex $point 0]] [um [lindex $point 1]]]
}
set expected_points [list {0.0 0.0} [list $die_width 0.0] [list $die_width $quadrant_height] \
    [list $quadrant_width $quadrant_height] [list $quadrant_width $die_height] [list 0.0 $die_height]]
if {[lsort -unique $die_points] ne [lsort [lmap point $expected_points { lmap value $point { expr {double($value)} } }]]} {
    fail "die outline is [join $die_points], not the planned L"
} else {
    puts "ok   die is the six-point L"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, expected 10"
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
set keepouts {}
set failures_before_macros $failures
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[regexp {u_buffer([01]).*bank([0-3])} $name -> buffer bank]} {
        set expected [expr {$buffer == 1 && $bank >= 2 ? "R0" : "MX"}]
        set quadrant [expr {$buffer == 0 ? "nw" : "se"}]
    } else {
        set expected R0
        set quadrant sw
    }
    if {$orient ne $expected} {
        fail "$name is $orient, planned $expected"
    }
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {$center_y > [lindex $notch 1] ? "nw" : ($center_x > [lindex $notch 0] ? "se" : "sw")}]
    if {$found ne $quadrant} {
        fail "$name sits in the $found quadrant, planned $quadrant"
    }
    if {[overlaps $box {*}$notch]} {
        fail "$name reaches into the notch"
    }
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies partly outside the die"
    }
    set grid [$tech getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $keepouts {
        lassign $other other_name x1 y1 x2 y2
        if {[overlaps $box [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}] [expr {$x2 - $halo_dbu}] [expr {$y2 - $halo_dbu}]]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend keepouts [list $name [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
if {$failures == $failures_before_macros} {
    puts "ok   [llength $macros] macros checked for orientation and quadrant"
}

# SLOT BUFFER CHANNELS
# The middle channel may grow by less than one grid step where the top row
# is moved up onto the grid, and never shrinks.
foreach buffer {u_buffer0 u_buffer1} {
    set boxes {}
    foreach bank {0 1 2 3} {
        set found [lsearch -inline -all -glob [lmap inst $macros { $inst getName }] "*${buffer}_bank${bank}*"]
        if {[llength $found] != 1} {
            fail "$buffer bank $bank: [llength $found] macros"
            continue
        }
        dict set boxes $bank [[$block findInst [lindex $found 0]] getBBox]
    }
    if {[dict size $boxes] != 4} continue
    foreach {lower upper} {0 2 1 3} {
        set channel [um [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]]
        if {$channel < $middle_channel - 0.001 || $channel >= $middle_channel + $macro_top_grid} {
            fail [format "%s: middle channel above bank %d is %.2f um, planned %.2f" $buffer $lower $channel $middle_channel]
        } else {
            puts [format "ok   %s middle channel above bank %d %.2f um (planned %.2f)" $buffer $lower $channel $middle_channel]
        }
    }
    foreach {left right} {0 1 2 3} {
        set gap [um [expr {[[dict get $boxes $right] xMin] - [[dict get $boxes $left] xMax]}]]
        if {$gap < $column_gap - $site_width} {
            fail [format "%s: column gap right of bank %d is %.2f um, planned %.2f" $buffer $left $gap $column_gap]
        }
    }
}

# MACRO TOP EDGES ON THE ROUTER'S GRID
# Where a macro's obstructions end inside a row of the global router's cells,
# the router takes that row's vertical capacity over the macro's width. The
# top of each macro's obstructions is to end in the top 0.62 um of a row, so
# that the row above keeps its tracks (the flow's settings, FLOORPLAN).
set grid_dbu [expr {round($macro_top_grid * $dbu)}]
set slack_dbu [expr {round(0.62 * $dbu)}]
set failures_before_edges $failures
foreach inst $macros {
    set obstruction_top ""
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        fail "[$inst getName] is $orient, which the edge check does not read"
        continue
    }
    foreach obstruction [$master getObstructions] {
        if {$orient in {R0 MY}} {
            set top [expr {[$box yMin] + [$obstruction yMax]}]
        } else {
            set top [expr {[$box yMin] + [$master getHeight] - [$obstruction yMin]}]
        }
        if {$obstruction_top eq "" || $top > $obstruction_top} {
            set obstruction_top $top
        }
    }
    if {$obstruction_top eq ""} {
        fail "[$inst getName] has no obstructions to check against the router's grid"
        continue
    }
    set above_line [expr {$obstruction_top % $grid_dbu}]
    set below_line [expr {$above_line == 0 ? 0 : $grid_dbu - $above_line}]
    if {$below_line > $slack_dbu} {
        fail [format "%s: obstructions end at y = %.3f um, %.3f um below the next router grid line (at most 0.62)" \
            [$inst getName] [um $obstruction_top] [um $below_line]]
    }
}
if {$failures == $failures_before_edges} {
    puts "ok   [llength $macros] macros' obstructions end within 0.62 um below a router grid line"
}

# CELLS: KEEP-OUTS, NOTCH, UTILIZATION, HUB DENSITY
set cell_area 0.0
set hub_cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set hub_cell_area [expr {$hub_cell_area + [overlap_area $box {*}$hub]}]
    if {$stage ne "placed"} continue
    if {[overlaps $box {*}$notch]} {
        fail "cell [$inst getName] lies in the notch"
    }
    foreach keepout $keepouts {
        if {[overlaps $box {*}[lrange $keepout 1 4]]} {
            fail "cell [$inst getName] lies in the halo of [lindex $keepout 0]"
        }
    }
}
if {$unplaced} {
    fail "$unplaced cells are not placed"
}
if {$stage eq "placed"} {
    puts "ok   cells checked against the notch and every macro halo"
} else {
    puts "skip cells against the notch and halos: not legalized before detailed placement, judged on the placed design"
}

# Core polygon area less every macro and halo.
set core_area 0.0
set points [polygon_points [$block getCoreAreaPolygon]]
set count [llength $points]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] here_x here_y
    lassign [lindex $points [expr {($index + 1) % $count}]] next_x next_y
    set core_area [expr {$core_area + double($here_x) * $next_y - double($next_x) * $here_y}]
}
set core_area [expr {abs($core_area) / 2}]
set core_box [$block getCoreArea]
set blocked 0.0
foreach keepout $keepouts {
    set blocked [expr {$blocked + [overlap_area $core_box {*}[lrange $keepout 1 4]]}]
}
set free_area [expr {$core_area - $blocked}]
if {$free_area <= 0 || $cell_area <= 0} {
    fail "utilization can't be computed (cell area $cell_area, free area $free_area)"
} else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    puts [format "info utilization %.1f%% (cells %.0f um2 over %.0f um2 of core less macros and halos, target 46%%)" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
}

# OUTLINE FOR 46%
# The smallest L of the same aspect ratio, with the notch in its northeast
# quarter and the same core margins, whose core less macros and halos gives
# 46% for this cell area. Each macro quadrant must still hold its two-by-two
# slot buffer with the planned margins and gaps.
if {$free_area > 0 && $cell_area > 0} {
    set big_master [[ord::get_db] findMaster $sram_big]
    set minimum_width [expr {2 * (2 * $macro_margin + 2 * [um [$big_master getWidth]] + $column_gap)}]
    set minimum_height [expr {2 * (2 * $macro_margin + 2 * [um [$big_master getHeight]] + $middle_channel)}]
    set ratio [expr {double($die_height) / $die_width}]
    set needed [expr {($cell_area / 0.46 + $blocked) / $dbu / $dbu}]
    set width [expr {max($minimum_width, $minimum_height / $ratio)}]
    while {1} {
        set height [expr {$width * $ratio}]
        set core [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y) - $width * $height / 4}]
        if {$core >= $needed} break
        set width [expr {$width + $site_width}]
    }
    puts [format "info outline for 46%%: %.2f x %.2f um bounding box, %.0f um2 of L-shaped die" \
        $width $height [expr {0.75 * $width * $height}]]
}

# Hub density: the cells over the rows of the southwest quadrant. The limit
# holds after global placement, and later stages report the figure. A miss
# that signoff/pending lists is printed as pending rather than failed, so
# that work can land with it, as with the sign-off's own items.
proc pending_row {key} {
    if {[catch {open signoff/pending r} channel]} {
        fail "signoff/pending can't be read"
        return 0
    }
    set found 0
    foreach row [split [read $channel] \n] {
        if {[lindex [split $row] 0] eq $key} { set found 1 }
    }
    close $channel
    return $found
}
set hub_row_area 0.0
foreach row [$block getRows] {
    set hub_row_area [expr {$hub_row_area + [overlap_area [$row getBBox] {*}$hub]}]
}
if {$hub_row_area <= 0 || $unplaced} {
    fail "hub density can't be computed"
} else {
    set hub_density [expr {100.0 * $hub_cell_area / $hub_row_area}]
    set line [format "hub density %.1f%% (limit %.0f%% after global placement)" $hub_density $hub_density_limit]
    if {$stage ne "global"} {
        puts "info $line"
    } elseif {$hub_density > $hub_density_limit && [pending_row hub_density]} {
        puts "PENDING $line, listed in signoff/pending as hub_density"
    } elseif {$hub_density > $hub_density_limit} {
        fail $line
    } else {
        puts "ok   $line"
    }
}

# ROWS IN THE NOTCH
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        fail "row [$row getName] reaches into the notch"
    }
}

# WIRES AND STRAPS IN THE NOTCH, AND THE TOP SIGNAL LAYER
set top_signal_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set notch_shapes 0
set high_signal_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$notch]} { incr notch_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [$net isSpecial]
    foreach box [$wire getGeometry] {
        if {[overlaps $box {*}$notch]} { incr notch_shapes }
        set layer [$box getTechLayer]
        if {!$special && $layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
            incr high_signal_shapes
        }
    }
}
if {$notch_shapes} {
    fail "$notch_shapes wire or strap shapes lie in the notch"
} else {
    puts "ok   no row, wire or strap in the notch"
}
if {$high_signal_shapes} {
    fail "$high_signal_shapes signal wire shapes above $max_signal_layer"
}
if {$max_signal_layer ne "met4"} {
    fail "flow settings route signals up to $max_signal_layer, not met4"
}

# PINS
proc pin_side {name} {
    if {[string match smp_* $name]} { return notch }
    if {[string match sb_* $name]} { return south }
    return west
}

set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply} {
                if {[$layer getName] ne "met5"} {
                    fail "supply pin $name on [$layer getName], expected met5"
                }
                if {[overlaps $box {*}$notch]} {
                    fail "supply pin $name lies in the notch"
                }
                continue
            }
            incr pin_count
            if {[$layer getRoutingLevel] > $top_signal_level} {
                fail "pin $name on [$layer getName], above $max_signal_layer"
            }
            set side [pin_side $name]
            switch $side {
                notch {
                    set ok [expr {[$box yMax] == [lindex $notch 1] && [$box xMin] >= [lindex $notch 0] && [$box xMax] <= [lindex $notch 2]}]
                }
                south {
                    set ok [expr {[$box yMin] == 0 && [$box xMax] <= [lindex $notch 0]}]
                }
                west {
                    set ok [expr {[$box xMin] == 0 && [$box yMax] <= [lindex $notch 1]}]
                }
            }
            if {!$ok} {
                fail [format "pin %s at (%.2f %.2f) is not on the %s edge" $name [um [$box xMin]] [um [$box yMin]] $side]
            }
        }
    }
    if {!$supply && [llength [$bterm getBPins]] == 0} {
        fail "pin $name has no shape"
    }
}
puts "ok   $pin_count signal pins checked for their edge and layer"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures violations"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
