source flow/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Walks back from a net through buffers and delay cells, which timing repair
# may insert anywhere on a scan path, and returns the source: an input port
# name, the driving instance's pin as {inst pin}, or "" for no driver.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
            return [list $inst [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc describe {source} {
    if {$source eq ""} { return "no driver" }
    if {[llength $source] == 1} { return "port $source" }
    lassign $source inst pin
    return "[$inst getName]/$pin"
}

proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} { return $clock_root_of($net) }
    set source [source_of $net]
    if {[llength $source] == 2} {
        lassign $source inst pin
        if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && $pin eq "GCLK"} {
            set source [clock_root [[$inst findITerm CLK] getNet]]
        } else {
            set source ""
        }
    }
    set clock_root_of($net) $source
    return $source
}

# CHAIN LIST
set channel [open $::env(CHECK_CHAINS) r]
set header [dict create]
set members [dict create]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} words] || $words == 0} {
        fail "chain list line $line_number is not a list"
        continue
    }
    if {[lindex $line 0] eq "chain" && $words == 6} {
        lassign $line - chain clock scan_in scan_out length
        if {[dict exists $header $chain]} { fail "chain $chain has two headers" }
        dict set header $chain [list $clock $scan_in $scan_out $length]
    } elseif {$words == 3 && [string is integer [lindex $line 0]] && [string is integer [lindex $line 1]]} {
        lassign $line chain position name
        dict lappend members $chain [list $position $name]
    } else {
        fail "chain list line $line_number is neither a chain header nor a flop"
    }
}
close $channel

set apb_chain $scan_core_chains
set expected_chains {}
for {set chain 0} {$chain <= $apb_chain} {incr chain} { lappend expected_chains $chain }
if {[lsort -integer [dict keys $header]] ne $expected_chains} {
    fail "chain headers [lsort [dict keys $header]], not $expected_chains"
}
if {[lsort -integer [dict keys $members]] ne $expected_chains} {
    fail "chains with flops [lsort [dict keys $members]], not $expected_chains"
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { lappend scan_flops $inst }
}

set chains [dict create]
set chain_of [dict create]
dict for {chain entries} $members {
    set order {}
    set position 0
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry listed name
        if {$listed != $position} {
            fail "chain $chain has position $listed where $position is expected"
            break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            fail "chain $chain position $position: $name is not a scan flop of the design"
        } elseif {[dict exists $chain_of $inst]} {
            fail "$name is in chain [dict get $chain_of $inst] and in chain $chain"
        } else {
            dict set chain_of $inst $chain
        }
        lappend order $inst
        incr position
    }
    dict set chains $chain $order
    if {[dict exists $header $chain] && [lindex [dict get $header $chain] 3] != [llength $order]} {
        fail "chain $chain header gives [lindex [dict get $header $chain] 3] flops, the list [llength $order]"
    }
}

set unchained {}
foreach inst $scan_flops {
    if {![dict exists $chain_of $inst]} { lappend unchained [$inst getName] }
}
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops are in no chain, for example [lrange $unchained 0 4]"
} else {
    puts "ok   every one of [llength $scan_flops] scan flops is in exactly one chain"
}

# CLOCKS
set clock_failures $failures
dict for {chain order} $chains {
    set expected [expr {$chain == $apb_chain ? $scan_apb_clock : $scan_core_clock}]
    if {[dict exists $header $chain] && [lindex [dict get $header $chain] 0] ne $expected} {
        fail "chain $chain is listed on [lindex [dict get $header $chain] 0], not $expected"
    }
    set wrong {}
    foreach inst $order {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root ne $expected} { lappend wrong "[$inst getName] ($root)" }
    }
    if {[llength $wrong]} {
        fail "chain $chain: [llength $wrong] flops not clocked from $expected, for example [lrange $wrong 0 2]"
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
    incr gates
    if {[source_of [[$inst findITerm SCE] getNet]] ne "test_mode"} {
        fail "clock gate [$inst getName] is not forced open by test_mode"
    }
}
if {$failures == $clock_failures} {
    puts "ok   chains 0 to [expr {$apb_chain - 1}] on $scan_core_clock, chain $apb_chain on $scan_apb_clock, test_mode on all $gates clock gates"
}

# BALANCE
set core_lengths {}
dict for {chain order} $chains {
    if {$chain != $apb_chain} { lappend core_lengths [llength $order] }
}
if {[llength $core_lengths] && [tcl::mathfunc::min {*}$core_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set ratio [expr {double($longest) / $shortest}]
    if {$ratio > $scan_balance_limit} {
        fail [format "core chains from %d to %d flops, a ratio of %.3f over %.2f" $shortest $longest $ratio $scan_balance_limit]
    } else {
        puts [format "ok   core chains from %d to %d flops, a ratio of %.3f" $shortest $longest $ratio]
    }
} else {
    fail "no core chain lengths to compare"
}

# CHAIN ENDS
# A flop that takes D from a flop of the other clock counts as the first
# stage of a crossing, and so does a reset synchronizer's first flop, which
# has a constant D and its reset straight from a port. Every synchronizer's
# first stage is among them. A flop whose D is at most three gates from a
# reset synchronizer's flop samples that reset's asynchronous assertion (the
# library writer's reset delay), so it counts too.
proc reset_from_port {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [llength [source_of [$iterm getNet]]] == 1} { return 1 }
    }
    return 0
}

proc reset_synchronizer_flop {inst} {
    if {![reset_from_port $inst]} { return 0 }
    set source [source_of [[$inst findITerm D] getNet]]
    if {[llength $source] != 2} { return 0 }
    set driver [lindex $source 0]
    if {[string match *__conb_* [[$driver getMaster] getName]]} { return 1 }
    if {[$driver findITerm SCD] eq "NULL" || ![reset_from_port $driver]} { return 0 }
    set first [source_of [[$driver findITerm D] getNet]]
    return [expr {[llength $first] == 2 && [string match *__conb_* [[[lindex $first 0] getMaster] getName]]}]
}

proc reaches_reset_synchronizer {gate depth} {
    if {$depth == 0} { return 0 }
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set input [source_of [$iterm getNet]]
        if {[llength $input] != 2} { continue }
        set inst [lindex $input 0]
        if {[$inst findITerm SCD] ne "NULL"} {
            if {[reset_synchronizer_flop $inst]} { return 1 }
        } elseif {[reaches_reset_synchronizer $inst [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

set first_stages [dict create]
foreach inst $scan_flops {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    set source [source_of [[$inst findITerm D] getNet]]
    if {[llength $source] == 2} {
        set driver [lindex $source 0]
        if {[$driver findITerm SCD] ne "NULL" && [clock_root [[$driver findITerm CLK] getNet]] ne $clock} {
            dict set first_stages $inst 1
        } elseif {[string match *__conb_* [[$driver getMaster] getName]]} {
            if {[reset_from_port $inst]} { dict set first_stages $inst 1 }
        } elseif {[$driver findITerm SCD] eq "NULL" && ![reset_from_port $inst] && [reaches_reset_synchronizer $driver 3]} {
            dict set first_stages $inst 1
        }
    }
}
puts "info [dict size $first_stages] first stages of a crossing: [lsort [lmap inst [dict keys $first_stages] { $inst getName }]]"
set end_failures $failures
dict for {chain order} $chains {
    set last [lindex $order end]
    if {$last ne "" && [dict exists $first_stages $last]} {
        fail "chain $chain ends on [$last getName], the first stage of a crossing"
    }
}
if {[dict size $first_stages] == 0} {
    fail "no first stage of a crossing found, so the chain ends can't be judged"
} elseif {$failures == $end_failures} {
    puts "ok   no chain ends on the first stage of a crossing"
}

# CONNECTIONS
set connection_failures $failures
set used_ports {}
dict for {chain order} $chains {
    if {![dict exists $header $chain] || [llength $order] == 0} continue
    lassign [dict get $header $chain] clock scan_in scan_out
    lappend used_ports $scan_in $scan_out
    set expected $scan_in
    set position 0
    foreach inst $order {
        set source [source_of [[$inst findITerm SCD] getNet]]
        if {$source ne $expected} {
            fail "chain $chain position $position ([$inst getName]): SCD comes from [describe $source], not from [describe $expected]"
        }
        if {[source_of [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            fail "chain $chain position $position ([$inst getName]): SCE is not driven by scan_en"
        }
        set expected [list $inst Q]
        incr position
    }
    # The port takes the last Q through an AND whose other input is test_mode.
    set port [$block findBTerm $scan_out]
    set gate {}
    if {$port ne "NULL"} { set gate [source_of [$port getNet]] }
    if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} {
        fail "chain $chain: $scan_out is not an output port"
    } elseif {[llength $gate] != 2 || ![string match *__and2_* [[[lindex $gate 0] getMaster] getName]]
              || [source_of [[[lindex $gate 0] findITerm B] getNet]] ne "test_mode"} {
        fail "chain $chain: $scan_out is not driven through an AND with test_mode"
    } elseif {[source_of [[[lindex $gate 0] findITerm A] getNet]] ne $expected} {
        fail "chain $chain: $scan_out is not driven by the last flop's Q"
    }
}
if {[llength [lsort -unique $used_ports]] != [llength $used_ports]} {
    fail "two chains share a scan port"
}
if {$failures == $connection_failures} {
    puts "ok   scan_in, SCD, Q and scan_out of every chain connected as listed, SCE of every flop on scan_en"
}

# SUMMARY
dict for {chain order} $chains {
    if {[dict exists $header $chain]} {
        lassign [dict get $header $chain] clock scan_in scan_out
        puts [format "info chain %d: %4d flops on %s, %s to %s" $chain [llength $order] $clock $scan_in $scan_out]
    }
}
if {$failures} {
    puts "SCAN CHAIN CHECK FAILED: $failures violations"
    exit 1
}
puts "SCAN CHAIN CHECK PASSED"
