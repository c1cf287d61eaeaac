# yosys -c flow/synth.tcl, from the project's root
package require json

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set kit_views $::env(KIT_VIEWS)
set corr_lanes $::env(CORR_LANES)

set channel [open $::env(DESIGN_JSON) r]
set design [json::json2dict [read $channel]]
close $channel

# LIBRARIES
yosys read_liberty -lib $corner_lib(slow)
foreach master $sram_masters {
    yosys read_liberty -lib $kit_views/${master}_slow.lib
}

# RTL
set slang_args [list --top $design_name -G CORR_LANES=$corr_lanes]
if {[dict exists $design inc]} {
    foreach folder [dict get $design inc] { lappend slang_args -I $folder }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] { lappend slang_args -D $define }
}
yosys read_slang {*}$slang_args {*}[dict get $design files]
yosys hierarchy -check -top $design_name

# GENERIC SYNTHESIS
# The generic pass skips its own ABC run, which maps adders into slow ripple
# chains. The timing-driven mapping below replaces it. Its coarse steps are
# written out so that memories are collected without wide words: the slot
# buffer's per-macro register arrays would otherwise be merged four entries a
# word, and their registers named by word (entries 4 to 7 as word 1), not by
# entry.
yosys synth -top $design_name -flatten -noabc -run begin:coarse
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt

# MEMORIES
# No read register is merged into a memory. A merged register is rebuilt by
# memory_map under a hidden name, so the netlist would lose a register that
# the RTL comparison pairs by name (a register in front of a case table also
# moved behind it), and a stepping's own synthesis numbers it differently.
yosys opt_mem
yosys opt_mem_priority
yosys opt_mem_feedback
yosys memory_bmux2rom
yosys opt_clean
yosys memory_share -nowiden
yosys opt_mem_widen
yosys opt_clean
yosys memory_collect
yosys opt_clean
yosys synth -top $design_name -flatten -noabc -run fine:
yosys opt -purge

# No latch may be left for mapping.
yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*

# CLOCK GATES
# Each set of at least clock_gate_min_flops registers that share an enable
# gets a clock gate in place of their enable muxes. An enable flop with scan
# is 37 um2 against 26 um2 for a plain scan flop, so this takes about a
# twentieth of the cell area away. Every new gate's test enable is then
# moved from the tie to test_mode, so that test_mode opens it as it opens the
# gates of the RTL.
yosys clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
set gate_list $build_dir/clock_gates.txt
yosys tee -q -o $gate_list select -list t:$clock_gate_cell
set channel [open $gate_list r]
set inserted 0
foreach line [split [read $channel] \n] {
    set cell [lindex [split [string trim $line] /] end]
    if {![string match {$auto$clockgate*} $cell]} continue
    yosys connect -port $cell SCE test_mode
    incr inserted
}
close $channel
puts "clock gates inserted: $inserted"

# FLIP-FLOPS
# Registers are named after the wire that they drive, so that the netlist keeps
# the RTL's register names for equivalence and for the scan chains.
yosys splitnets
yosys rename -wire t:\$_*DFF*
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
yosys dfflibmap -liberty $corner_lib(slow) {*}$dont_use_args
yosys opt

# COMBINATIONAL MAPPING
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
yosys abc -script flow/abc.script -D $abc_delay_target_ps -liberty $corner_lib(slow) -constr $constraints {*}$dont_use_args
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_master HI -locell $tie_master LO
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X

# UNIT NAMES
# ABC numbers its cells, so a cell's unit can't be read from its name.
# autoname gives each cell a long name after a neighbouring net, which begins
# with that net's unit path. The name is then cut back to the unit path and
# a number, so that regions, density and the layout can be read by unit.
# Registers keep their RTL names.
yosys autoname
set named_list $build_dir/named_cells.txt
yosys tee -q -o $named_list select -list c:*_sky130_fd_sc_hd__*
set channel [open $named_list r]
set names [split [read $channel] \n]
close $channel
yosys cd $design_name
foreach line $names {
    set name [string range [string trim $line] [string length $design_name/] end]
    if {$name eq ""} continue
    regexp {^((?:[A-Za-z_][A-Za-z0-9_]*(?:\[[0-9]+\])?\.)*)} $name -> unit
    incr unit_cells($unit)
    yosys rename $name ${unit}_$unit_cells($unit)_
}
yosys cd ..

# NET NAMES
# The nets that autoname named are renamed the same way, in the order of
# their autoname names, to their unit path, w and a number. Hidden instead,
# they took numbers in an order that changed from run to run: four runs of
# one commit gave four netlists that differed only in those numbers, and
# their placements differed (c27, r1).
set wire_list $build_dir/named_wires.txt
yosys tee -q -o $wire_list select -list w:*_sky130_fd_sc_hd__*
set channel [open $wire_list r]
set wires {}
foreach line [split [read $channel] \n] {
    set name [string range [string trim $line] [string length $design_name/] end]
    if {$name ne ""} { lappend wires $name }
}
close $channel
yosys cd $design_name
foreach name [lsort $wires] {
    regexp {^((?:[A-Za-z_][A-Za-z0-9_]*(?:\[[0-9]+\])?\.)*)} $name -> unit
    incr unit_wires($unit)
    yosys rename $name ${unit}w$unit_wires($unit)_
}
yosys cd ..
foreach unit [lsort [array names unit_cells]] {
    puts [format "unit %-40s %6d cells" [expr {$unit eq "" ? "(top)" : [string trimright $unit .]}] $unit_cells($unit)]
}

# CHECKS AND NETLIST
yosys check -assert -mapped
yosys select -assert-none t:*dlxt* t:*dlxb* t:*dlrt* t:*dlrb*
set stat_args [list -liberty $corner_lib(slow)]
foreach master $sram_masters { lappend stat_args -liberty $kit_views/${master}_slow.lib }
yosys tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
