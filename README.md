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
the global route's last rounds detour its nets. `runs/c51_global_route.png` shows the
present RTL's global-route database (c51) in the same colours, with the
egress in purple at the foot of the pocket east of the decision store.

**Status.** The design is not signed off, and no layout of the present RTL
has finished detailed routing. The RTL carries four mends of faults seen at the
ports, each with its bench test: two bursts of different patterns 0 to 3
samples apart are both paired (4924da5, design review row 32), a library
write that meets the core reset is held and performed whole after it
(ed5e2d7, row 31), the weaker burst of a pair 6 dB or more apart is found by
a second search on the residual (Specification, section Second search;
rows 20 and 38 to 51), and each cancellation lane takes its own loop gains,
starts every later pass from its own preamble's angle and keeps a
saturating integral (Specification, section Cancellation lane; 4048d46 and
b5778ff). On the model lane B decides the weaker burst with under 1% symbol
errors in all 200 pairs at 9.0, 10.8 and 12.0 dB. Offsets between the
integral's 1/512 and the search's 1/500 cycle a symbol are a known limit
(`lane_offset_limit` in `signoff/pending`). The RTL passes its bench,
mutants and coverage in CI, and its netlist passes the sign-off's rtl check
(run s3, unplaced).

The last finished layout is c21's detailed route of c17 (a clean checkout
of cbfbc8b, routed at 48edfa9), judged as c21m with SIGNOFF FAIL, and the
picture above shows it. It predates all four mends. Its open items, and
those of the present layout, are listed under Targets and results and in
`signoff/pending`.

The present RTL has 87,512 cells at synthesis, where the frozen outline was
sized for about 74,000. On it the flow at e5b9121 (runs c47 and c49) holds
the hub at 65.2% of its rows after detailed placement and 70.8% after the
tree and its repair, against the plan's 55%, and leaves the phase loops at
-1.397 and -1.189 ns at ss after the tree with placement parasitics.
Its global-route stage ends congested. The first route leaves 1,378
overflows in the egress pocket east of the decision store, where the
FIFO's 32 gate trees overlap its read multiplexer, and the stage's full
route 7,842 (c49, GRT-0116). With clock nets on every signal layer
(74a1e86) the first route leaves 715 (c50). Each further round of the
router's negotiation detours the pocket's nets, so that the setup repair
starts from -3.5 to -12.7 ns on the soft-bit path and the loops.
Allowed to leave congestion (74a1e86 with `ROUTE_ALLOW_CONGESTION=1`), the
stage wrote a database with 1,450 overflows and setup at -29.3 ns (c51),
and its detailed route held 168,830 violations after iteration 0 (32 minutes on 12 threads) and 158,043 after iteration 1, and was stopped
unfinished.
The loops' miss and the hub's density are the two limits of this layout
(`runs/c41_c42_loop_legalization.rst`, `runs/c47_c51_gate_trees.rst`).

The block has two correlator lanes (CORR_LANES = 2) from 2836aaa, the count
of the requirements' range that comes nearest the planned cells. Against
three lanes on the same RTL, two took 3,900 cells and a third of the hub's
overflow away (runs p18 and p20), and the bench's slot rate is unchanged.
The present RTL (b5778ff) has 87,512 cells at
synthesis, 223 clock gates included, each cell named after its unit. The
requirements give about 39,000 cells as an estimate, the specification
plans about 74,000 from the measured units with no function cut and nothing
added, and the locked 78,000 is the ceiling of the size check, which the
second search and the lanes' mend took the design over (`cells` in
`signoff/pending`).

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
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 360 ps | 12.0 ns, slack >= 0 | present RTL: the loops -1.397 and -1.189 ns after the tree with placement parasitics, TNS -576.3 ns (c49); with global-route parasitics -2.878 ns after the global-route stage's second repair (c49) and -29.297 ns after a full route that allowed congestion, the loops -5.388 and -7.387 ns (c51); last finished layout: -2.584 ns at sign-off (lane A's loop, lane B -1.688 ns), 588 endpoints, TNS -669.7 ns (c21m) | c49 (e5b9121), c51 (74a1e86), c21m (48edfa9 on cbfbc8b) |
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
| hub density after repair and tree | at most 55% (the plan's aim) | present RTL: 65.2% after detailed placement and 70.8% after the tree and its repair, densest 100 um bin 96% in the egress pocket (c49); last finished layout 63.1% (c17) | c49 (e5b9121), c17 (cbfbc8b) |
| clock tree | at most 4.0 ns insertion and 0.30 ns skew at ss, every sink (project's own) | present RTL: clk 5.406 to 5.672 ns at ss after the tree with placement parasitics, pclk 2.234 to 2.382 ns (c49, e5b9121); `scripts/check_clock.tcl` on the extracted first route fails: clk 4.046 to 5.095 ns at ss (1.050 ns of skew), 1.490 to 1.842 ns at ff (0.352 ns) (c21m); 4.323 to 5.424 ns at ss with global-route parasitics (c17); 4.154 to 4.485 ns with placement parasitics after the tree (c17), 4.342 to 4.737 ns with the gates cut by load (c26); c20 (shorter trunk, not in the flow) 3.943 to 4.253 ns placed and 4.213 to 5.312 ns on its global route; pclk 1.62 to 1.78 ns at ss | c21m, c17 (cbfbc8b), c20 |
| global route | no overflow | present RTL: 1,378 overflows after the first route and 7,842 after the stage's full route, GRT-0116 (c49); with clock nets on every signal layer 715 after the first route (c50), and its last incremental route 2,951 congested cells, after which the full route had not ended when this was written; 1,450 after a full route that allowed congestion (c51); last finished layout: none (c17) | c49 (e5b9121), c50 and c51 (74a1e86), c17 (cbfbc8b) |
| detailed route, DRC | no violation | present RTL: 168,830 router violations after iteration 0 and 158,043 after iteration 1, on c51's congested global route, stopped unfinished (c51); last finished layout: 15 router violations after iteration 24 (12 met1 shorts, 3 spacing faults, all in 60 x 30 um of lane A's loop box), whose antenna round did not finish (c21) | c51 (74a1e86), c21 (48edfa9 on cbfbc8b) |
| antennas | none | 640 nets on the first route, judged before the antenna rounds (c21m); 623 on c24's route, whose antenna stage put in 2,719 diodes and then routed from 20,663 violations (3,625 after iteration 5, stopped); from fb9b967 the diodes go in on the global route, not yet routed | c21m (48edfa9), c24 |
| static IR drop | at most 3% per rail | 0.054% (vccd1) and 0.044% (vssd1), fed from the met5 strap pins as ideal supplies, SRAMs at their stated power: an estimate | c8, 0526174 |
| cells | about 39,000 (the requirements' estimate); about 74,000 planned; at most 78,000 (locked) | 87,512 at synthesis (pending) | c49 (e5b9121 on b5778ff's RTL) |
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
