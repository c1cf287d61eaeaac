# tclsh scripts/check_logs.tcl, with CHECK_LOGS listing stage logs. Fails on a
# constraint or object name that matched nothing, on a placer that raised its
# density target or diverged, and on a stage that was cut short or left
# router markers.

set found 0
foreach log $::env(CHECK_LOGS) {
    if {![file exists $log]} {
        puts "FAIL $log is missing"
        incr found
        continue
    }
    set channel [open $log r]
    while {[gets $channel line] >= 0} {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|no valid objects|matches nothing)} $line]
                || [regexp {\[WARNING GPL-0302\]} $line]
                || [regexp {\[WARNING GPL-0(323|999)\]} $line]} {
            puts "FAIL [file tail $log]: $line"
            incr found
        }

        # A later stage that was cut short by its own switches, or left
        # router markers, is not a finished run. The global-route stage's
        # first routes may leave congestion (GRT-0115), which its repairs
        # route again; its last route allows none and stops the stage
        # (GRT-0116) unless ROUTE_ALLOW_CONGESTION says otherwise, which
        # the stage's own warning shows.
        if {[regexp {^WARNING global route may leave overflow|^setup repair skipped|^WARNING detailed route stops} $line]
                || ([regexp {^router violations: ([0-9]+)} $line -> count] && $count > 0)} {
            puts "FAIL [file tail $log]: $line"
            incr found
        }
    }
    close $channel
}
if {$found} {
    puts "LOG CHECK FAILED: $found lines"
    exit 1
}
puts "ok   no unmatched name or unfinished stage in [llength $::env(CHECK_LOGS)] stage logs"
