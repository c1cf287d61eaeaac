# KIT
set design_name ercolano
set kit_dir $::env(PDK_ROOT)/sky130A
set cell_dir $kit_dir/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set rc_rules_dir $kit_dir/libs.tech/openlane

set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set sram_big sky130_sram_2kbyte_1rw1r_32x512_8
set sram_small sky130_sram_1kbyte_1rw1r_8x1024_8

# Setup is repaired at the slow corner and hold at the fast one.
set corners {slow fast}
set corner_lib(slow) $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_rc(slow) max
set corner_rc(fast) min

set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlxt* sky130_fd_sc_hd__dlxb* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb*
    sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebuf*
    sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_* sky130_fd_sc_hd__sedfxbp_*
}

set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set buffer_master sky130_fd_sc_hd__buf_4
set diode_master sky130_fd_sc_hd__diode_2
set filler_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_masters {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# SYNTHESIS
# ABC maps against the slow corner. Its target leaves a quarter of the core
# period for wires, clock skew and the setup of the capturing flop.
set abc_delay_target_ps 9000
set synth_driver sky130_fd_sc_hd__buf_2
set synth_load_ff 10
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_2
set clock_gate_min_flops 8

# FLOORPLAN
# The die is the bounding box less its northeast quadrant (the notch). The
# outline gives 46% utilization for the cells placed at RTL freeze, with the
# notch corner rounded up onto the site and row grid.
set quadrant_width 1550.66   ;# 3,371 sites
set quadrant_height 1030.88  ;# 379 rows
set die_width [expr {2 * $quadrant_width}]
set die_height [expr {2 * $quadrant_height}]
set core_margin_x 5.52      ;# twelve sites
set core_margin_y 5.44      ;# two rows
set site unithd
set site_width 0.46

set macro_halo 20.0
set macro_margin 40.0        ;# quadrant edge to the first macro
set column_gap 90.0          ;# between the two macro columns of a slot buffer
set middle_channel 80.0      ;# between the two macro rows
# The two hub macros stand side by side along the south edge, 80 um apart,
# so that no pocket of lane logic is left between them. With the decision
# store at x = 900 um, lane logic lay on both of its sides and about 50 nets
# crossed it where no track is free (c12, c13).
set hub_library_x 40.0
set hub_store_x 575.3

# Each SRAM's top edge is moved to this height above a multiple of the
# global router's cell size (15 met2 tracks, grid origin at the die's
# corner). Both SRAMs' obstructions end 0.62 um inside their outline on met1
# to met4. Where that edge falls inside a routing cell, the router takes the
# whole cell's vertical capacity on met2 and met4: with the top 1.06 um above
# a grid line, the row of cells over each macro had no vertical track, and
# the failing global routes of c26, r1 and c29 ended on that row over the
# decision store. At 0.3 the obstruction ends 0.32 um below the line and the
# row keeps every vertical track and all but one met3 track (g1,
# scripts/gcell_edge_probe.tcl: rows free from 0.0 to 0.62, none at 0.8, 1.06
# or 6.5).
set macro_top_grid 6.9
set macro_top_offset 0.3

# Rows narrower than this next to a halo get no tap, so they are removed.
set row_min_width 15.0

set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_length 2.0
set pin_pitch 4.6
set sample_pin_start 40.0    ;# first sample pin, east of the inner corner
set softbit_pin_start 1080.0 ;# first soft-bit pin, east of the decision store
set west_pin_start 510.0     ;# first west pin, above the pattern library

# POWER GRID
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.28
set met4_strap_offset 13.57
set met5_strap_width 1.6
set met5_strap_pitch 27.2
set met5_strap_offset 13.6

# TAPS
set tap_distance 14

# SCAN CHAINS
# Chains 0 to 7 take the clk flops, those behind the clock gates included,
# and chain 8 takes every pclk flop.
set scan_core_clock clk
set scan_apb_clock pclk
set scan_core_chains 8
set scan_balance_limit 1.10  ;# longest over shortest core chain
set scan_out_gate_master sky130_fd_sc_hd__and2_1

# PLACEMENT
# The hub's free area needs at least 0.572 since the SE quadrant is blocked
# east of its west margin for global placement, and the placer raised 0.56
# to 0.58 itself (GPL-0302, c13). With the hub macros' channel and foot
# blocked too, it needs 0.5916, and the placer raised 0.58 to 0.60 (c27).
# With the second search's cells the least feasible density was 0.67, and
# with the lanes' fix the placer raised 0.68 to 0.69 (GPL-0302, CI at be84581).
set place_density 0.70
set routability_max_density 0.72
set loop_registers {u_lanes.u_lane_a.u_loop.* u_lanes.u_lane_b.u_loop.*}
set loop_region_density 0.47
set loop_region_gap 30.0
set loop_region_edge 60.0
set loop_region_east_edge 400.0
set hub_density_limit 55.0   ;# percent of the southwest quadrant's rows
set conb_padding 1

# LEGALIZATION
# Repair buffers on the nets that cross the SE quadrant's macros land on the
# macros or in the notch, and the nearest free row can be a few hundred
# microns away.
set max_displacement 1000
# The phase loops' cells keep one free site on their left at the first
# legalization, which lowers the loops' pin density: c24's last router
# markers sat where lane A's loop held 0.33 signal pins per um2 against the
# hub's 0.25 (x14), and on r1's netlist the padding took the first global
# route from 155 overflows to none and the first setup repair from -4.792
# to -2.895 ns, for 0.27 and 0.51 ns more on the placed loops (c29).
set loop_cells {u_lanes.u_lane_?.u_loop.*}
set loop_padding 1

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set max_signal_layer met4
# Layer adjustments for the placer's congestion estimate. met3 and met4
# carry no cell pins, so they keep 90% of their tracks. On c12's tree
# database global route left 1,746 overflows with these values and 6,032
# with 0.25 and 0.15 (e1), most of the rest on nets over macros.
set routing_adjustment {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# TIMING REPAIR
# Delay cells serve hold repair alone. Sizing for slew and setup took them
# for buffers otherwise: c12's placement held 61 dlymetal6s2s_1, one of them
# 0.94 ns in a phase-loop path with global-route parasitics.
set delay_cells {sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s2s_* sky130_fd_sc_hd__clkdlybuf4s*}
set setup_margin 0.05
set hold_margin 0.10
set slew_margin 10
set cap_margin 10
set max_utilization 70

# REPAIR AFTER THE TREE
# After the tree, setup repair works on the worst fifth of the failing
# endpoints, reports every tenth move and stops after 600. A full repair on
# p26's tree gave no report in 35 minutes, and this one on c11's tree took
# WNS from -1.08 to -0.43 ns in 2,680 moves and 85 minutes without ending.
set tree_repair_args {-repair_tns 20 -max_iterations 600 -skip_last_gasp -verbose}

# CLOCK TREE
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set gate_cluster_size 16      ;# registers a gate drives directly
# A gate's load is estimated from its registers' count and half perimeter,
# fitted to the extracted gate nets of c21m at tt (slew 0.024 ns plus 2.7 ps
# per fF, up to 31 ps above that line). 35 fF keeps the gate under 150 ps.
set gate_register_load 2.08   ;# fF, clock pin and its share of wire
set gate_wire_load 0.207      ;# fF per um of half perimeter
set gate_cluster_load 35.0    ;# fF
# Buffers under a gate, with their loads estimated in the same way. Pin
# loads are the tt input capacitance plus a share of wire.
set gate_clock_pin_load 4.5   ;# fF, a gate's clock pin
set gate_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set gate_leaf_load 55.0       ;# fF
set gate_leaf_size 24
set gate_leaf_pin_load 4.1    ;# fF
set gate_mid_buffer sky130_fd_sc_hd__clkbuf_16
set gate_mid_load 85.0        ;# fF
set gate_mid_pin_load 7.6     ;# fF
set clock_leaf_size 24
set clock_leaf_span 250.0       ;# um, half perimeter of a leaf's sinks
set clock_branch_size 12
set clock_branch_span 800.0
# Each phase loop's registers, the upper accumulator bits that synthesis
# names after the lane included, hang on one branch.
set loop_branches {
    {u_lanes.u_lane_a.u_loop.* u_lanes.u_lane_a.loop_phase*}
    {u_lanes.u_lane_b.u_loop.* u_lanes.u_lane_b.loop_phase*}
}
set clock_group_size 8
set clock_group_span 1200.0
set clock_trunk_spacing 1200.0   ;# um between trunk buffers
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set clock_root_offset 10.0   ;# root buffer from the clk pin, in x and y
# Balancing cells, longest first, with their delay in ns at ss driving one
# clock input, from the slow library's tables with the 5% derate.
set balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.84
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.49
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.34
    sky130_fd_sc_hd__clkbuf_4 0.24
    sky130_fd_sc_hd__clkbuf_2 0.19
}
set balance_tolerance 0.05
set balance_fractions {0.8 0.9 1.0 1.0}   ;# of the spread, aimed at in each round

# DETAILED ROUTING
# The router's schedule ends at iteration 24 (25 iterations). On c17's
# global route (run c19, 11 threads) it left 15 violations from iteration
# 22 on (3.8 hours), 11 at iteration 32 (4.3 hours) and 9 at iteration 50
# (5.7 hours); what is left goes to the route ECO.
set route_end_iteration 24
# Routed clock nets may use every signal layer. Held to met3 and met4, the
# first global route on c47's tree left 1,378 overflows (703 on met3) in the
# egress pocket, where the FIFO's 32 gate trees overlap its read multiplexer,
# 1,204 with met2 to met4 (g2) and 715 with met1 to met4 (g3). Placement and
# the tree still estimate clock wires on met3 and met4.
set clock_route_layers met1-met4
set antenna_iterations 5         ;# the global-route stage's jumpers
set antenna_route_iterations 1   ;# each round after detailed routing
set antenna_ratio_margin 30
set antenna_route_rounds 3

# ANTENNA ROUNDS
# The main route's remaining violations would run each round's reroute to
# its last iteration.
set antenna_route_end_iteration 8

# ROUTE ECO
# On the routed database, with each corner extracted. Setup is repaired by
# sizing alone, bounded in moves, so that few nets route again: on c21m's
# database a repair that also buffered changed 326 cells and 868 nets, and
# the router's first iteration then held 22,327 violations at 30% (e18).
set eco_setup_args {-skip_buffering -skip_gate_cloning -repair_tns 10 -max_iterations 150 -skip_last_gasp -verbose}
set eco_hold_margin 0.05
set eco_max_displacement 100
# A new or larger cell lands on sites over which the route runs other nets'
# li1 and met1, so the router starts from thousands of shorts and needs the
# main route's schedule: e21's 194 cells left 21,548 violations at 30% of
# the first iteration, where the fill alone taken out left the route's 46
# (x4).
set eco_route_end_iteration 24

# GLOBAL ROUTE
set congestion_iterations 50
# A full route after the repairs, where the last incremental route could not
# clear its overflow; 50 rounds after the repairs left ten overflows of one
# track at the egress (b10).
set final_congestion_iterations 100
# With global-route parasitics the repair works on the worst path alone.
# Its pass over the worst fifth of the endpoints routed each new buffer
# through what capacity was left and took the worst path back: on c23's tree
# database the worst path came from -3.090 to -2.218 ns in 600 moves, and
# one buffer of the next pass took it to -3.662 ns, the pass ending at
# -3.407 ns; the second repair went from -2.415 to -2.196 ns in 200 moves
# and then to -4.454 ns (b10).
set route_repair_args {-repair_tns 0 -max_iterations 600 -skip_last_gasp -verbose}
# The second repair, after the incremental route, makes fewer moves.
set second_repair_args {-repair_tns 0 -max_iterations 200 -skip_last_gasp -verbose}
# The router keeps every met3 and met4 track, where the placer's estimate
# above keeps a tenth in reserve (e9), and 30% of met1 and 25% of met2 for
# pin access. With 45% and 35% the first route on c32's tree database left
# 166 overflows after 50 rounds and its detours put the loops' nets on met3
# and met4, the stage's repairs started from -4.156 ns, and its last
# incremental route left 940 cells congested. With 30% and 25% the same
# database routed without overflow in 2 minutes with 10% less demand, the
# repairs started from -2.959 ns, and the stage ended at -2.154 ns (c33).
set route_adjustment {met1 0.30 met2 0.25 met3 0.0 met4 0.0}
