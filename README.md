# Ercolano-SIC

Ercolano-SIC is the joint two-burst detector and interference canceller of the
hub's return-link demodulator. Each contention slot of 2,048 samples carries two
overlapping QPSK bursts. The block finds both preambles with a bank of
correlators, estimates both complex gains jointly by least squares, and then
demodulates both bursts side by side in two cancellation lanes, each of which
subtracts the other burst's rebuilt signal, for up to three passes. It is one
flat block on sky130hd (sky130_fd_sc_hd) with a 12.0 ns core clock, ten SRAM
macros and an L-shaped outline.

![Routed layout](runs/layout.png)

The picture shows the routed design of run c6 in `runs/runs.rst` (p12's
placement, first detailed-route iteration), drawn by `scripts/layout_png.py`:
the eight slot-buffer macros in the NW and SE quadrants, the pattern library
and decision store in the hub, cancellation lanes in red, search and LS in
blue and egress in purple.

**The design is not signed off.** The RTL is complete and passes its bench,
mutants and coverage. The flow takes it to a routed database and a GDS on
the frozen L-shaped outline, and the whole sign-off has run on that layout
(run c6), but setup is not closed (the two phase loops miss by about 2.5 ns
after placement), global route still overflows in the hub, detailed routing
was stopped after its first iteration with about 29,000 violations, and the
cell count is nearly twice the plan. Stepping B's ECO is laid into that
database by a 45-cell netlist patch, which sign-off proves equal to the
patched RTL and leaves the frozen parts unchanged. The open items are listed
below and in `signoff/pending`.

The correlator lanes stay at CORR_LANES = 3. The count of 73,746 cells comes
mostly from the two cancellation lanes, so no lane count brings the block near
39,000. Two lanes would save about 2,700 cells and leave 90 cycles of
schedule margin at NOM = 700.

The locked limits plan 78,000 cells, twice the requirements' "about 39,000".
That row is listed in `signoff/pending` as a misstatement of the requirements.

## RTL freeze and outline

The RTL is frozen at ae0f73d. Later changes need a reason from a report, a
review or a failing test. The first is already known: the phase loop's logic
must become shorter to close at 12.0 ns after placement
(`runs/p5_loop_boxes.rst`).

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
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 360 ps | 12.0 ns, slack >= 0 | -4.34 ns WNS, 828 endpoints, TNS -1,163 ns at sign-off (extracted, first routing iteration); -2.52 ns (TNS -665 ns) after detailed placement | c6 and p12, 6613ac4 |
| placed timing | within about 5% of the period | missed: -2.52 ns against -0.60 ns; four placements (p3, p4, p9, p12), the phase loops first | p12, 6613ac4 |
| phase loop at synthesis | about 9.2 ns arrival | 9.6 ns (flow drive settings) | loop rework, b04d7ee |
| hold at ff, 50 ps | slack >= 0 | -0.11 ns at ff, 4 endpoints (sign-off) | c6, 6613ac4 |
| slot rate (`slot_cycles`) | at most 4,096 cycles | 3,224 | bench workload run, 6613ac4 |
| bench | all runs pass | 12 of 12 on RTL; 24 of 24 on the final netlist (gatesim) | c6, 6613ac4 |
| mutants | 26 of 30, 14 of 20 control | pass | c6, 6613ac4 |
| coverage | 90% of lines and branches | pass (100% of lines, 99.5% of branches at ce34dc0) | c6, 6613ac4 |
| equivalence, final against synthesized | proved | pass | c6, 6613ac4 |
| crossings | every crossing listed and of its scheme | pass, 7 items | c6, 6613ac4 |
| scan chains | 8 core chains within 10%, 1 APB chain | 1,095 to 1,096 flops, 88 on pclk (chain check on p12); the shift simulation passes and fails on a broken chain (p9) | p12 and p9, `make check-scan scan-sim` |
| utilization | 46% of core less macros and halos | 39.6% after global placement, 46.5% after repair | p12, 6613ac4 |
| hub density after global placement | at most 55% | 54.0% | p12, 6613ac4 |
| clock tree | 0.30 ns skew, 2.5 ns insertion at ss (project's own) | 1.69 ns and 6.95 ns at ss, 0.65 ns and 2.54 ns at ff, every sink with the SRAM pins, on the extracted views of the unfinished route (0.30 ns and 5.27 ns on placement estimates) | c6, `scripts/check_clock.tcl`, 6613ac4 |
| global route | no overflow | 15,606 after five rounds, 11,733 of them in the hub | c6, 6613ac4 |
| detailed route, DRC | no violation | 28,798 router markers after the first iteration (stopped there) | c6, 6613ac4 |
| antennas | none | 152 nets | c6, 6613ac4 |
| static IR drop | at most 3% per rail | 0.04% (vccd1) and 0.05% (vssd1), fed from the met5 strap pins as ideal supplies, SRAMs at their stated power: an estimate | c6, 6613ac4 |
| cells | about 39,000 | 73,746 at synthesis, macros included | p9 to p12 |
| stepping B ECO | at most 200 cells added or moved; proved equal | 45 added, none moved (goals pass); equiv and frozen pass on the routed result; setup -19.26 ns and hold -0.75 ns at ss on its new nets, which the congested route detoured; whole sign-off FAIL with 22 checks passed | ECO and `make signoff-b` on c6, 3a61a58 |
| DRC (kit deck) | no violation | 16,925, from the unfinished route | c6, 6613ac4 |
| LVS | clean | 4,492 and 4,885 wires on the SRAMs' inner met1 at their edges, 3,648 shorts | c6, 6613ac4 |
| power on the bench workload | (figure only) | 157.9 mW | c6, 6613ac4 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed; failed rtl, routing, antenna, drc, lvs, slack, clocks and electrical, each now listed in `signoff/pending` | c6, 6613ac4 |

The design is one flat block with no hardened partition, so flat timing across
a hierarchy has nothing to judge.

## Stepping B

Stepping B carries the gain drop of the phase loops (Ercolano-SIC
specification, section Stepping B option). Its RTL is stepping A's with
`eco/stepping_b.patch` applied to a copy, and its layout is stepping A's final
database with the change laid in by `eco/stepping_b.tcl`, a netlist patch of
45 cells (seven flops) that moves the loads of the held gains to the new
gain cells. `doc/stepping_b.rst` describes it. `signoff/ercolano_b.toml`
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
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the reference model, its self-test, the vector generator and the schedule check |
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
| `make ci` | the test command: model self-test and schedule, four-state check, unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with the floorplan, log and scan checks and `signoff run --early` |
| `make place` | synthesis to detailed placement |
| `make scan-sim` | the shift simulation through every chain, once whole and once with a broken chain that must fail |
| `make cts` | the clock tree and the repair after it |
| `make finish` | the flow to the final database and GDS |
| `make views` | the hand-off views: abstract LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make stepping-b-eco` | stepping B: patched RTL, its synthesis and the layout ECO on stepping A's final database |
| `make signoff` | every stage to the final database, GDS and views, then the whole sign-off run, the clock check at each corner and stepping B's ECO and sign-off (written; never run end to end, since detailed routing has not converged: runs c5 and c6 ran the stages by hand with the switches that cut routing short) |

`build/` holds every result and is never committed.
