# Run-time copies of the SRAM views, written under the build folder.
# Usage: tclsh flow/kit_views.tcl OUTDIR

set out_dir [lindex $argv 0]
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {

    # LEF WITH ANTENNA GATE AREA
    # The kit's abstract has no antenna data, so the router would never protect
    # a long net into an SRAM input. Each input pin gets the gate area of a
    # small input stage so that check_antennas and repair_antennas see it.
    set lines {}
    set pins 0
    foreach line [split [read_text $sram_dir/lef/$macro.lef] \n] {
        if {[regexp {^VERSION\s} $line]} {
            set line "VERSION 5.7 ;"
        }
        lappend lines $line
        if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            incr pins
        }
    }
    write_text $out_dir/$macro.lef [join $lines \n]
    puts "$macro.lef: antenna gate area on $pins input pins"

    # LIBERTY WITHOUT THE ADDRESS SLEW LIMIT
    # The view limits address and mask pins to 0.04 ns, which no cell can
    # drive, and repair_design then stops with RSZ-0090. The view's default
    # max_transition of 0.5 ns then holds these pins. There is a copy for each
    # analysis corner, because OpenSTA refuses one library name in two corners.
    set text [read_text $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
    puts "${macro}: $count pin limits of 0.04 ns removed"
    foreach corner {slow fast} {
        regsub {^library\s*\(([^)]*)\)} $text "library (\\1_$corner)" corner_text
        write_text $out_dir/${macro}_$corner.lib $corner_text
    }
}
