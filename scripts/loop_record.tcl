# Run as openroad -no_init -exit scripts/loop_record.tcl with RECORD_DB,
# RECORD_CORNER (slow or fast), RECORD_SPEF and RECORD_OUT set. One corner is
# read per session, because with several corners loaded the fast corner took
# the slow delays in the views stage.
proc stop {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {RECORD_DB RECORD_CORNER RECORD_SPEF RECORD_OUT PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
source flow/settings.tcl
set record_db $::env(RECORD_DB)
set spef $::env(RECORD_SPEF)
foreach file [list $record_db $spef] {
    if {![file readable $file]} { stop "cannot read $file" }
}
set corner_libs {
    slow ss_100C_1v60
    fast ff_n40C_1v95
}
set corner $::env(RECORD_CORNER)
if {![dict exists $corner_libs $corner]} { stop "RECORD_CORNER must be slow or fast" }
set min_max [expr {$corner eq "slow" ? "max" : "min"}]

# VIEWS
set kit_dir $::env(PDK_ROOT)/sky130A
if {[catch {
    read_liberty $kit_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
    foreach master $sram_masters {
        read_liberty $kit_dir/libs.ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
    }
    read_db $record_db
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    read_spef $spef
} message]} {
    stop "views not read: $message"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# REGISTER GROUPS
# Every pattern must find a register, so that a renamed register stops the
# record instead of leaving a row out.
set register_names {}
foreach register [all_registers -cells] {
    dict set register_names [get_full_name $register] 1
}

proc registers {patterns} {
    global register_names
    set found {}
    foreach pattern $patterns {
        set matched 0
        foreach cell [get_cells -quiet $pattern] {
            if {[dict exists $register_names [get_full_name $cell]]} {
                lappend found $cell
                incr matched
            }
        }
        if {!$matched} { stop "no register matches $pattern" }
    }
    return $found
}

proc clock_arrival {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_max_rise]
        }
    }
    return ""
}

set lines [list "corner $corner, functional mode (scan_en = 0, test_mode = 0), $record_db" ""]

# LOOP PATHS
# The worst paths inside each loop, with the clock arrival at their launch
# and capture registers.
foreach lane {a b} {
    set loop($lane) [registers [list u_lanes.u_lane_$lane.u_loop.* u_lanes.u_lane_$lane.loop_phase*]]
}
lappend lines "PHASE LOOP ($min_max)" [format "%-5s %8s %8s %8s  %s" lane slack launch capture path]
foreach lane {a b} {
    set ends [find_timing_paths -path_delay $min_max -from $loop($lane) -to $loop($lane) -group_path_count 3 -sort_by_slack]
    if {$ends eq ""} { stop "no timed path inside loop $lane" }
    # An arrival query frees the paths, so they are read out first.
    set found {}
    foreach end $ends {
        lappend found [list [expr {[$end slack] * 1e9}] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    foreach path $found {
        lassign $path slack from to
        set launch [clock_arrival [get_cells -of_objects [get_pins $from]]]
        set capture [clock_arrival [get_cells -of_objects [get_pins $to]]]
        lappend lines [format "%-5s %8.3f %8.3f %8.3f  %s -> %s" $lane $slack $launch $capture $from $to]
    }
}

# GAIN PATHS
# Stepping A keeps 1 ns of setup slack on the gain paths into each loop for
# stepping B's selection. Stepping B's count and flag are reported against
# the same reserve.
set gain_reserve 1.0
set gain_sources [dict create held [registers {u_lanes.u_lane_*.kp_held* u_lanes.u_lane_*.ki_held*}]]
if {[llength [get_cells -quiet {u_lanes.gain_count* u_lanes.gain_drop_loop*}]]} {
    dict set gain_sources "gain drop" [registers {u_lanes.gain_count* u_lanes.gain_drop_loop*}]
}
lappend lines "" [format "GAIN PATHS INTO THE LOOPS ($min_max, reserve %.3f)" $gain_reserve] \
    [format "%-5s %-10s %8s %8s  %s" lane source slack margin path]
dict for {source cells} $gain_sources {
    foreach lane {a b} {
        set ends [find_timing_paths -path_delay $min_max -from $cells -to $loop($lane) -sort_by_slack]
        if {$ends eq ""} { stop "no timed path from the $source registers into loop $lane" }
        set end [lindex $ends 0]
        set slack [expr {[$end slack] * 1e9}]
        lappend lines [format "%-5s %-10s %8.3f %8.3f  %s -> %s" $lane $source $slack [expr {$slack - $gain_reserve}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# CLOCK BRANCHES
# The arrival range over each loop's registers and over stepping B's new
# flops, against the tree's limits less 0.1 ns.
set insertion_limit 4.00
set skew_limit 0.30
set all_arrivals {}
foreach register [all_registers -cells -clock clk] {
    set time [clock_arrival $register]
    if {$time ne ""} { lappend all_arrivals $time }
}
if {![llength $all_arrivals]} { stop "no clock arrival at any register of clk" }
set earliest [tcl::mathfunc::min {*}$all_arrivals]
lappend lines "" [format "CLOCK BRANCHES (limits less 0.1 ns: insertion %.2f, %.2f after the earliest register at %.3f)" \
    [expr {$insertion_limit - 0.1}] [expr {$skew_limit - 0.1}] $earliest] \
    [format "%-16s %9s %9s %9s  %s" group registers earliest latest verdict]
set groups [dict create "loop a" $loop(a) "loop b" $loop(b)]
if {[dict exists $gain_sources "gain drop"]} { dict set groups "new flops" [dict get $gain_sources "gain drop"] }
dict for {group cells} $groups {
    set times {}
    foreach cell $cells {
        set time [clock_arrival $cell]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { stop "no clock arrival in $group" }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set verdict inside
    if {$high > $insertion_limit - 0.1 || $high - $earliest > $skew_limit - 0.1} { set verdict outside }
    lappend lines [format "%-16s %9d %9.3f %9.3f  %s" $group [llength $times] $low $high $verdict]
}

set channel [open $::env(RECORD_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
