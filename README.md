# Ercolano-SIC

Ercolano-SIC is the joint two-burst detector and interference canceller of the
hub's return-link demodulator. Each contention slot of 2,048 samples carries two
overlapping QPSK bursts. The block finds both preambles with a bank of
correlators, estimates both complex gains jointly by least squares, and then
demodulates both bursts side by side in two cancellation lanes, each of which
subtracts the other burst's rebuilt signal, for up to three passes. It is one
flat block on sky130hd (sky130_fd_sc_hd) with a 12.0 ns core clock, ten SRAM
macros and an L-shaped outline.

![Layout of run c21m](runs/layout.png)

The picture shows the final database of run c21m in `runs/runs.rst` (c17's
clean checkout of cbfbc8b, routed in detail at 48edfa9), drawn by
`scripts/layout_png.py`
with every cell coloured by its unit: the eight slot-buffer macros in the
NW and SE quadrants, the pattern library and the decision store side by
side at the foot of the hub, lane A's and lane B's phase loops in dark red
and orange inside their lanes (red, light orange), the correlator lanes in
blue, the LS estimator in teal, egress in purple east of the store and the
clock tree in black. Lane A's loop fills the hub's northeast corner, where
the global route's last rounds detour its nets.

**Functional status.** Four faults seen at the ports were found after the
layout work began, and all four are fixed in the model and the RTL. Two
bursts of different patterns 0 to 3 samples apart are both paired (4924da5,
design review row 32), a library write that meets the core reset is held
and performed whole after it (ed5e2d7, row 31), the weaker burst of a pair
more than about 5 dB apart is found by a second search that rebuilds the
stronger burst, takes it off the samples and searches the residual around
its onset (Specification, section Second search; rows 20 and 38 to 51),
and lane B decides that burst as lane A decides the stronger one: each lane
takes loop gains raised by its gain shift, every pass after the first
starts from the angle of the lane's own preamble in the previous pass's
cancelled input, and the loop's integral is kept from pass to pass
(Specification, section Cancellation lane; 4048d46), except lane B's in
passes 1 and 2, and it saturates just below 1/512 cycle a symbol
(b5778ff). On the model lane B
now decides the weaker burst with under 1% symbol errors in all 200 pairs
at 9.0, 10.8 and 12.0 dB (195, 180 and 158 before). The bench's weak run
judges 65 such pairs lane by lane at 1%, and all pass. Offsets between
1/512 and the search's 1/500 remain a known limit: the bench's slot 83 of
`kept_integral` (+0.00196 cycle a symbol) is a listed miss, with 19 and 770
of 896 symbols wrong in lanes A and B (`lane_offset_limit` in
`signoff/pending`). The second search
and the lanes' fix add 13,145 cells at synthesis (87,369 against 74,224),
and the frozen outline's hub can no longer hold the design: on the RTL
before the lanes' fix (c39) the hub held 72.8% of its rows after the tree
and its repair, against 64.7% in c36, and the first global route left 8,321
overflows; with the lanes' fix the hub held 73.8% after the tree (c40,
`runs/c39_c40_f2_hub.rst`), and on the present RTL 73.7%, with 8,131
overflows after the global-route stage's full route (c41). The loops
reach -0.1 to -0.8 ns with placement parasitics when repaired, but the
repair grows their cells by about 12% where the placement leaves no room,
and the legalizer's moves then cost them 0.3 to 3.3 ns
(`runs/c41_c42_loop_legalization.rst`). Moving the slot buffers against
the die's far edges made global placement diverge, which left the loops
up to 8 ns slower and the first global route with 15,023 overflows (c43),
and closing the wider margins to it gave the hub nothing (c45,
`runs/c43_c46_far_margins.rst`). No layout of the present RTL has
reached detailed routing.

**The design is not signed off.** The RTL is complete and passes its bench,
mutants and coverage, and from 7ac4054 its phase loops hold no register
that synthesis ties off or merges, so the sign-off's rtl check passes on its
netlist (run s3, unplaced). The flow takes the design through placement,
the clock tree and global route on the frozen L-shaped outline, and the
whole sign-off has run on its first complete detailed route (run c21m,
`runs/c21_first_route.rst`): the phase loops miss by 2.58 and 1.69 ns at ss
extracted, one scan-in path misses hold by up to 0.09 ns, the clock slew at
tt is 224 ps against 150 ps, the router left 15 violations in lane A's loop
box, and the antenna round started the route over. c24 routed e16's global
route again to 46 violations; diodes put into that route afterwards sat
under its wires and started it over (20,663 violations), so from fb9b967
the diodes go in on the global route, with every other cell locked
(`runs/c25_route_repair.rst`). In the global-route stage the setup repair's
pass over a fifth of the endpoints undid its worst-path pass (-2.218 to
-3.407 ns, b10), so the stage now repairs the worst path alone, and its
first incremental route may leave congestion that the second repair routes
again. A clean checkout of the s3 RTL (c25) left 1,498 overflows after its
first global route, because the phase loops' boxes were set by size and
lane A's went 900 um west of its lane; from 3b3e66f they are set by
centroid (c26). c26's global-route stage then ended with 160 overflows of
one track at the mouth of the channel between the hub's two macros and
under the decision store, on nets of cells that the placer had put there,
so from 8c1b05b global placement blocks that channel and the rows under
the hub macros. With that, c27 ended its first global route and the whole
global-route stage without overflow, the first on the frozen outline with
the stage's repairs, but the stage's last full route left the loops at
-3.147 and -3.478 ns with global-route parasitics
(`runs/c27_hub_channel.rst`). The route ECO is a stage of its own from
fb9b967 (`flow/11_route_eco.tcl`): on c24's route, extracted, it changed
194 cells and took the loops from -2.026 to -1.275 ns before routing, and
its route started from about as many violations as a whole route (e21,
e22), because the incremental global route took out the wires of 3,704
nets around the edited cells besides the 681 that it was given (x6 to
x9). From c6dfba3 the ECO writes its edits as a change list in one
session and makes them in a second with every wire parked off its net
over the incremental global route, and its router's first iteration then
left 10,844 violations in 10 minutes against 97,153 in 55 (x10). A clean
build of that commit (r1) then showed that synthesis named its nets in an
order that changed from run to run (four netlists of one key, equal but for
their hidden net numbers), and r1's placement of the same cells left 155
overflows after its first global route where c27's had none; from dd352e7
synthesis names those nets by unit in sorted order (three runs agree byte for
byte), and the loops' cells keep a free site at legalization, which on r1's
netlist took the first global route to no overflow and the first repair
from -4.792 to -2.895 ns (c29). Both r1 and c29 then stopped their
global-route stage on GRT-0116 (166 and 151 overflows after the full route
that follows a last incremental route with congestion left), as c26 had;
of the four such stages only c27's ended without overflow. In a clean
`make signoff` of dd352e7 (r2) the stage's full route ended without
overflow but detoured 416 nets by more than 500 um and left the loops at
-11.088 and -6.135 ns; r2's detailed route was started on it to take a
routed database through the later stages. Each of those failing final
reports named a routing cell of no capacity in the row over the decision
store: the SRAMs' obstructions ended 0.48 um into that row, which takes
all of its met2 and met4 tracks (probe g1), so from 9db337c and a7e01cd
every macro sits 0.8 um lower, with its top edge 0.3 um above the router's
grid, and the floorplan check holds the edges and the channels
(`doc/design_review.rst`, row 30). On that floorplan's tree database (c32)
the global route with 45% of met1 and 35% of met2 kept back left 166
overflows after its first route and 940 congested cells after its last
incremental route, and the stage stopped on GRT-0116 with 1,256 after its
full route; with 30% and 25% (7eb1e94) the first route had none in
2 minutes and the stage ended without overflow at -2.154 and -2.102 ns in
the loops with global-route parasitics (c33,
`runs/g1_c30_macro_edges.rst`), the best of any global-route stage so far.
That smaller reserve has not been routed in detail: c18's detailed route
with it had been stopped after one iteration, and c34 (45e16ab on c32's
tree database, the same stage result as c33's) began the next one at the
landing of this text. The stages after the route ECO (fill, GDS, the
views of three corners and two modes, and the whole sign-off) ran on the
committed scripts on c24's older route, whose every open item is a
pending row (s1). The clock tree reaches 4.05 to
5.10 ns at ss extracted against 4.0 and 0.30 ns, and the hub holds 64.3%
of its rows after the tree against the plan's 55% (c32). On the present machine a clean `make signoff`
on 8 threads takes 34 minutes to the tree and 13 minutes for the
global-route stage (c35). Its detailed route with the smaller reserve
converges more slowly than c24's did (86,428, 24,179, 9,150, 5,513 and
2,309 violations after iterations 0, 3, 5, 8 and 11, against c24's 64,376,
15,102, 4,135 and 1,952 after iterations 0, 3, 5 and 8), about 13 minutes
an iteration up to the ninth and 36 for the tenth, and with the antenna
stage, the route ECO, the GDS and the sign-off after it the run spans two
sessions of this machine with its build folder kept. The open items are
listed below and in `signoff/pending`.

The block has two correlator lanes (CORR_LANES = 2) from 2836aaa, the count
of the requirements' range that comes nearest the planned cells. Against
three lanes on the same RTL, two took 3,900 cells and a third of the hub's
overflow away (runs p18 and p20), and the bench's slot rate is unchanged.
At 47b4cec the block has 74,231 cells, 195 clock gates of synthesis
included, each cell named after its unit. The requirements give about
39,000 cells as an estimate; the specification plans about 74,000 from the
measured units with no function cut and nothing added, and the locked
78,000 is the ceiling of the size check.

## RTL freeze and outline

The RTL is frozen at ae0f73d. Later changes need a reason from a report, a
review or a failing test. Since the freeze:

- the phase loop's rework (9a47648 to 0d4e06a), because it missed by 2.5 ns
  after placement (`runs/p5_loop_boxes.rst`, `runs/p13_p24_loop_rework.rst`);
- two correlator lanes (2836aaa), because the hub held 56.4% after global
  placement at da49361, over the 55% that the floorplan check allows;
- synthesis names the slot buffer's registers per entry (9a47648), because
  the rtl check paired entries 1 and 4 of the slot buffer's arrays;
- the phase loop's top row keeps no constant or equal select (7ac4054),
  because the rtl check failed on the selects and operands that synthesis
  tied off, merged or removed (`runs/s0_s2_loop_registers.rst`,
  `runs/s3_loop_selects.rst`);
- the pairing's nearness within one pattern (4924da5), the library write
  held across the core reset (ed5e2d7), the second search and the lanes'
  gain shift, re-estimated angle and kept integral (4048d46), because bench
  runs at the ports failed on them (design review rows 20, 31, 32 and 52);
- lane B's integral cleared in passes 1 and 2, and the integral saturating
  (b5778ff), from the review of the lanes' change (rows 53 and 54).

The outline keeps the L with the notch in the northeast quarter and gives
46% of the core less macros and halos for p9's placed cell area at freeze
(741,765 um2, taps and repair buffers included, clock tree not yet). That is
a bounding box of 3,101.18 x 2,060.65 um, which the flow rounds up to
3,101.32 x 2,061.76 um (6,394,178 um2 of bounding box, 4,795,633 um2 of
L-shaped die) so that the notch corner falls on the site and row grid. The
flow has run on this outline since run p10. `scripts/check_floorplan.tcl`
recomputes the 46% outline for every database that it reads.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 360 ps | 12.0 ns, slack >= 0 | -2.584 ns at sign-off on the first detailed route (extracted, lane A's loop; lane B -1.688 ns), 588 endpoints, TNS -669.7 ns (c21m); with global-route parasitics after the global-route stage -3.812 and -2.583 ns (c17), -2.564 and -2.706 ns with the second repair (e16); -0.959 and -1.037 ns after the tree with placement parasitics (c17); with the loop boxes by centroid -0.441 and -0.574 ns placed, -0.636 and -0.910 ns after the tree, -2.464 ns after the global-route stage's second repair on the worst path alone (c26); on c24's route, extracted, -2.026 ns, and -1.275 ns after the route ECO's repairs before its route (e21); with the hub macros' channel blocked -0.539 and -0.693 ns placed, -0.577 and -0.824 ns after the tree, -2.532 ns after the second repair and -3.147 and -3.478 ns after the stage's full route (c27); -11.088 and -6.135 ns after the stage's full route, whose detours reach 4.8 mm (r2); with every macro's top edge on the router's grid and 30% of met1 and 25% of met2 kept in global route, -2.154 and -2.102 ns after the global-route stage (c33, repeated by a clean build in c35); with the functional fixes -2.030 and -2.450 ns after the global-route stage (c36); with the second search -1.199 and -3.431 ns after the tree (c39), with the lanes' fix -1.121 and -3.409 ns after the tree, TNS -460.4 ns (c40), and on the present RTL -1.218 and -1.092 ns after the tree, TNS -566.5 ns (c41), none past global route | c21m (c21 at 48edfa9 on c17, cbfbc8b), e16 (234fe1d), c17, c26 (3b3e66f, fb9b967), e21, c27 (8c1b05b), r2 (dd352e7), c33 (a7e01cd with 7eb1e94's reserve), c35 (6ed11e2), c36 (77ed770), c39 (ae67f90), c40 (4048d46), c41 (129b8ec) |
| placed timing | within about 5% of the period | -0.874 ns (7.3%) in the loops after detailed placement, on 7 threads (c14); -0.347 ns (2.9%) on c11's floorplan on 6 threads and -0.624 ns on 5 (srun) | c14, c11 (7afb4be), srun (1903cc6) |
| phase loop at synthesis | about 9.2 ns arrival | 9.6 ns (flow drive settings); not measured on its own after the rework | b04d7ee |
| hold, 50 ps | slack >= 0 | -0.048 ns at ss, -0.086 ns at tt and -0.083 ns at ff, on one path (scan_in[0] to a correlator tap's scan input), in both modes, at sign-off (c21m); at global route a delay cell cost that path more setup than it gave hold, and two plain buffers met both (xh: +0.001 ns, setup +0.187 ns), which the flow does from d1c6dce (not yet routed) | c21m (48edfa9), xh |
| slew and capacitance | the sign-off's limits (1.5 ns of slew) | 80 pins over at ss, worst 2.701 ns at the loads of a lane A loop net detoured by 3.7 mm, which carries 535.9 fF against 330.5 fF; 5 pins over at tt | c21m (48edfa9) |
| slot rate (`slot_cycles`) | at most 4,096 cycles | at most 3,938 (two lanes, NOM = 700, one sample a cycle; 3,224 at four lanes); the workload run measures a mean of 3,230 at one sample a cycle | `model/schedule.py`, the slot schedule from the cycle counts measured on the RTL bench, at 5252c54; workload run, CI at the final commit |
| both bursts of each pair resolved | every pair | on RTL, all 12 slots of the weak run, both lanes under 1% symbol errors in all 65 pairs of its 10.8 and 12.0 dB case and in slots 81 and 82 of its kept-integral case (slot 83, above the offset that the integral holds, is a listed miss), and every slot of the second-search run; the model finds both bursts of 398, 388, 397, 400, 399 and 396 of 400 pairs at 0 to 15 dB apart, and lane B decides the weaker burst with under 1% errors in 200 of 200 pairs at 9.0, 10.8 and 12.0 dB (three passes) | bench at the final commit (CI); model figures in design review row 20 and the specification, section Known limits (`model/lane_figures.py`) |
| bench | all runs pass | every run on RTL with the second search and the lanes' fix; 24 of 24 on the final netlist of c8 (gatesim), before both; stepping B fails slots F1 and FB of the second-search run against the sent symbols (`signoff/pending`) | RTL: CI at the final commit; gatesim on c8, 0526174 |
| mutants | 26 of 30, 14 of 20 control | pass, 28 of 30 and 19 of 20; survivors 29 (the library writer's reset delay broken) and 31 (a clock gate's test enable stuck at 1), and 102 (the gain pass's running flag never cleared), which no port shows and the white-box harness (`tb/whitebox.sh`) catches on hand-mutated copies | signoff mutants at 4048d46 and 129b8ec; CI at the final commit |
| coverage | 90% of lines and branches | pass | CI at the final commit; c8, 0526174 |
| equivalence, final against synthesized | proved | pass | c8, 0526174 |
| final netlist against the RTL (rtl) | proved or simulated | pass on an unplaced database of s3's netlist, whose phase loops hold no constant or equal select, 25 of 27,648 points on random cycles; the databases built before s3 fail in the phase loops, whose merged selects and removed multiples had no partner (408 registers on c21m's first route); with the functional fixes it passes on c36's global-route database (25 of 27,678 points on random cycles), as does the final-against-synthesized equivalence | s3 (7ac4054), c21m (48edfa9), c36 (77ed770) |
| crossings | every crossing listed and of its scheme | pass, 7 items | c8, 0526174 |
| port skew and clock slew (clocks) | sign-off limits | port skew passes; clock slew at register clock pins 224.5 ps at tt against 150 ps (2,516 of 8,861 pins over, all behind 185 clock gates) (c21m); c8 passed; the gates are cut by estimated load from d1c6dce (t1: 1,634 gate copies for 1,117), not yet extracted | c21m (48edfa9), c8 (0526174), t1 |
| scan chains | 8 core chains within 10%, 1 APB chain | 1,098 to 1,099 flops, 88 on pclk, scan outputs gated by test_mode; the shift simulation passes through every chain and fails on a broken chain | p26 (ab6d658), `make check-scan scan-sim` |
| utilization | 46% of core less macros and halos | 42.6% after global placement with the lanes' fix (c40); 41.6% with the second search, against 36.9% for c36's netlist, so about 47% after resizing (f1's 42.2% plus the difference); the hub 58.3% after global placement (pending, limit 55%) against c36's 51.3%, and 61.9% after the tree and its repair in f1, 64.7% in c36 | c40 (4048d46); CI at the final commit; f1 (ddaaf9c, floorplan trial); c36 |
| hub density after repair and tree | at most 55% (the plan's aim) | 57.6% after detailed placement (80 bins of 100 um over 55%), 63.1% after the tree and its repair (109 bins, densest 81%) (c17); 64.7% after the tree and its repair with the gates cut by load (106 bins, densest 94%, east of the decision store) (c26); with the hub macros' channel blocked 64.4% (105 bins, densest 86%) (c27) and 65.0% (106 bins, densest 93%) (r1); 64.4% with the loops padded (109 bins, densest 96%) (r2); 65.8% with the macros' first move (112 bins, densest 90%) (c30) and 64.3% on a7e01cd's floorplan (98 bins, densest 94%) (c32, c35); with the functional fixes 64.7% (98 bins, densest 97%) (c36); with the second search 72.8% (c39), and with the lanes' fix 59.6% after global placement and 73.8% after the tree and its repair (115 bins, densest 95%) (c40), and 60.1% after global placement and 73.7% after the tree and its repair on the present RTL (c41); with the slot buffers against the far edges 70.5% (f2, not kept) | c17 (cbfbc8b), c26 (3b3e66f), c27 (8c1b05b), r1 (c6dfba3), r2 (dd352e7), c30 (9db337c), c32 (a7e01cd), c35, c36, c39 (ae67f90), c40 (4048d46), c41 (129b8ec), f2 |
| clock tree | at most 4.0 ns insertion and 0.30 ns skew at ss, every sink (project's own) | `scripts/check_clock.tcl` on the extracted first route fails: clk 4.046 to 5.095 ns at ss (1.050 ns of skew), 1.490 to 1.842 ns at ff (0.352 ns) (c21m); 4.323 to 5.424 ns at ss with global-route parasitics (c17); 4.154 to 4.485 ns with placement parasitics after the tree (c17), 4.342 to 4.737 ns with the gates cut by load (c26); c20 (shorter trunk, not in the flow) 3.943 to 4.253 ns placed and 4.213 to 5.312 ns on its global route; pclk 1.62 to 1.78 ns at ss | c21m, c17 (cbfbc8b), c20 |
| global route | no overflow | none after about 20 rounds from a clean checkout of cbfbc8b (c17, 5.46 m) and after 43 on 8 threads at 234fe1d, whose stage then stopped in its first repair (GRT-0232, c22); with the gates cut by load (c23, d1c6dce) the first route ended without overflow and the first repair's incremental route left one in lane A's loop box (GRT-0116); the first route's detours reach 5 mm (a3: 99 nets over 1 mm longer than their half perimeter, at lane A's loop and the egress); a clean checkout of the s3 RTL left 1,498 after its first route, with lane A's loop box 900 um from its lane (c25, 7bb5423); with the boxes by centroid 135 after the first route, on three cells of lane A's loop box (c26, 3b3e66f), whose last incremental route, told to allow none, ran over 30 minutes without a line, so from 7716ea6 a full route of 100 rounds follows any overflow that it leaves; that stage (c26 at 7716ea6) ended its full route at round 88 with 160 overflows of one track, at the mouth of the channel between the hub's macros, under the decision store and on its pin cells (GRT-0116), and from 8c1b05b global placement blocks that channel and the rows under the macros; with that, none after the first route (26 rounds) and none after the stage's full route (27 rounds), antennas repaired at global route to 3 (c27, 8c1b05b); a clean build of c6dfba3, whose netlist differs from c27's in its net numbers alone, left 155 after its first route (r1), and with the loops' cells padded at legalization none (c29); r1 and c29 then stopped their stage on GRT-0116 after the full route (166 and 151 overflows); a clean build of dd352e7 ended its stage without overflow after a full route of 82 rounds that detoured 416 nets by more than 500 um (r2); on a7e01cd's floorplan 166 after the first route, 940 cells congested after the last incremental route and 1,256 after the full route, GRT-0116 (c32), and none after the first route in 2 minutes and none after the stage with 30% and 25% of met1 and met2 kept (c33, and c35 from a clean checkout); none with the functional fixes (c36); with the second search 8,321 after the first route, on every signal layer (c39), where the stage was stopped; on the present RTL 1,834 after the first route and 8,131 after the stage's full route, GRT-0116 (c41) | c17 (cbfbc8b), c22 (234fe1d), c23 (d1c6dce), a3, c25, c26, c27 (8c1b05b), r1 (c6dfba3), c29, r2 (dd352e7), c32 (a7e01cd), c33, c35 (6ed11e2), c36 (77ed770), c39 (ae67f90), c41 (129b8ec) |
| detailed route, DRC | no violation | 15 router violations after iteration 24, where the schedule ends (12 met1 shorts, 3 spacing faults, all in 60 x 30 um of lane A's loop box), 4 h 7 min on 14 threads; the antenna round's route started over (61,434 after its first iteration) and did not finish (c21); 46 after iteration 24 in 4 h 13 min on 12 threads (c24, e16's global route, 4eb5092's route stage); with the smaller reserve 5,513 after iteration 8 and 2,309 after iteration 11 on 8 threads, still converging when stopped (c35); with the functional fixes 3,591 after iteration 7 on 6 threads, still routing at the landing (c36) | c21 (48edfa9 on c17), c24, c35 (6ed11e2), c36 (77ed770) |
| antennas | none | 640 nets on the first route, judged before the antenna rounds (c21m); 623 on c24's route, whose antenna stage put in 2,719 diodes and then routed from 20,663 violations (3,625 after iteration 5, stopped); from fb9b967 the diodes go in on the global route, not yet routed | c21m (48edfa9), c24 |
| static IR drop | at most 3% per rail | 0.054% (vccd1) and 0.044% (vssd1), fed from the met5 strap pins as ideal supplies, SRAMs at their stated power: an estimate | c8, 0526174 |
| cells | about 39,000 (the requirements' estimate); about 74,000 planned | 87,512 at synthesis with lane B's integral rule (b5778ff), 87,369 with the second search and the lanes' fix (74,224 at ddaaf9c before both); laid out to the tree in c40 | synthesis of b5778ff (make synth), 4048d46 (c40) |
| stepping B ECO | at most 200 cells added or moved; proved equal | on c40's tree database (4048d46, placed, not routed): 58 added (twelve gain cells a lane, since each lane now holds its own gains), none moved; equiv against stepping B's own synthesis, frozen, rtl, crossings and size pass (c40b); the stage 9 gain -2.866 ns with placement parasitics; on c36's global route with one set of gain cells equiv failed on a phase-store read register rebuilt under a hidden name (s2b), which no longer exists from ddaaf9c; on c6 (the last whole ercolano_b sign-off) setup -19.26 ns on its detoured nets | c40b (c40 at 4048d46, ECO script of the final commit), s2b (b487fea on c36), c6 (3a61a58) |
| DRC (kit deck) | no violation | 4 (3 of m1.2, 1 of m2.2), all at the router's 15 violations in lane A's loop box | c21m (48edfa9) |
| LVS | clean | 6 shorts, the router's violations in lane A's loop box; the wires on the SRAMs' inner met1 of c8 (an unfinished route's shorts with the macros) are gone | c21m (48edfa9) |
| power on the bench workload | (figure only) | 160.2 mW | c8, 0526174 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the first detailed route, 21 checks passed; open rtl (passing from s3's RTL on), routing, antenna, drc, lvs, slack and electrical, each listed in `signoff/pending` at the time; failed clocks (clock slew at tt, now listed) and record (run without `--record`, so held to c8's figures) | c21m (48edfa9) |

The design is one flat block with no hardened partition, so flat timing across
a hierarchy has nothing to judge.

## Stepping B

Stepping B carries the gain drop of the phase loops (Ercolano-SIC
specification, section Stepping B option). Its RTL is stepping A's with
`eco/stepping_b.patch` applied to a copy, and its layout is stepping A's final
database with the change laid in by `eco/stepping_b.tcl`, a netlist patch of
about 60 cells (seven flops on the ungated clock leaf nearest both loop
filters) that moves the loads of the held gains to the new gain cells. The script finds those loads by the loop registers that they
reach, so it follows the loop's register names (updated for the rework at
0d4e06a). `doc/stepping_b.rst` describes it. `signoff/ercolano_b.toml`
judges it with the same limits, a `[frozen]` table and a goal of at most 200
cells added or moved.

## Reading of the requirements

A slot's 2,048 samples are all that its bursts have, because contention slots
reach the block one at a time. Symbol k of a burst that starts at position t is
read at t + 2k, and positions past 2,047 read as zero samples and give zero soft
bits, which the decoder takes as erasures. A 1,024-symbol burst is therefore
whole only when it starts at position 0 or 1, and at NOM = 96 bursts of up to
928 symbols are whole anywhere in the search window. The lanes always run
BURST_LEN symbols, so the slot rate is measured at 1,024. The requirements' 1,024-symbol
bursts, 2,048-sample buffers and 192-sample window cannot all hold at once.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level testbench (twelve sign-off runs, the weak and second-search runs among them) and its white-box harness (`tb/whitebox.sh`) |
| `model/` | the reference model, its self-test, the vector generator, the schedule check and the lane rate measurement |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the search path, the lanes and the infrastructure |
| `tests/xcheck/` | four-state Icarus check of the control outputs after reset |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks (floorplan, logs, scan chains, clock tree), the layout picture and the congestion map |
| `tests/scan/` | the shift simulation through every scan chain |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of the runs that decided something |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and schedule, four-state check, unit benches, the bench's runs under the white-box harness, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with the floorplan, log and scan checks and `signoff run --early` |
| `make place` | synthesis to detailed placement |
| `make scan-sim` | the shift simulation through every chain, once whole and once with a broken chain that must fail |
| `make cts` | the clock tree and the repair after it |
| `make finish` | the flow to the final database and GDS |
| `make views` | the hand-off views: abstract LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make stepping-b-eco` | stepping B: patched RTL, its synthesis and the layout ECO on stepping A's final database |
| `make signoff` | every stage to the final database, GDS and views, then the whole sign-off run, the clock check at each corner and stepping B's ECO and sign-off; the stages are synthesis, floorplan, power grid, scan, placement, resizing, detailed placement, tree, tree repair, global route, detailed route (`11_route_detail`), antennas and fill (`11_route_antenna`) and the final stage; from a clean checkout of cbfbc8b (c17, stages 1 to 10 in 1 h 23 min on 7 threads) and on at 48edfa9 (c21, 14 threads) the detailed route took 4 h 7 min, so the target needs about 6 to 7 hours and has not yet run to its end; the sign-off and the project's clock check and loop record ran on the first route (c21m) |
| `make check-clock` | the clock check at ss and ff on the global route |
| `make stepping-b-views` | the hand-off views of stepping B |

`build/` holds every result and is never committed.
