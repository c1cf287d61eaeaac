Run c13: nets over macros, layer adjustments, repair order and delay cells
==========================================================================

c12's global route left 6,032 overflows with the tree, and the records of
c10 to c12 read them by area. This record reads them by net, on c12's tree
database (``9_cts_repair.odb``, the flow at 12a0457), and then takes the
fixes through the flow as run c13. The trials e1 to e4b ran on 4 threads
beside c13, which ran on 8.

Overflow by net (c12)
---------------------

Of the 5,725 overflows in c12's congestion report, 3,502 lay in
global-route cells without capacity, that is over macros:

.. list-table::
   :header-rows: 1

   * - where
     - overflow
     - without capacity
     - nets there without capacity
   * - over slot buffer 1 (SE quadrant)
     - 1,649
     - about 1,300
     - 60
   * - over the decision store
     - 1,591
     - about 1,450
     - 56
   * - over slot buffer 0's bottom row
     - 202
     - about 160
     - not read
   * - the hub's cells with capacity
     - about 2,200
     - none
     - not read

Each of those nets crosses a whole macro, about 60 cells of 6.9 um. Over
slot buffer 1 they were of two kinds:

- The write bus. ``u_ingress.write_data`` sits at the hub's NE corner (x
  1,510, y 1,023 um) and feeds the four banks' write registers
  (``bank_write_data[4]`` to ``[7]``). With every macro flipped, the bottom
  row's write port faced the middle channel and the top row's the north
  margin, so the bus's Steiner tree ran down through the top-row macro, and
  ``repair_design`` put its buffers on that tree: ``load_slew1475`` at
  (1,791, 982) drove ``bank_write_data[6][14]`` at y 976 and
  ``bank_write_data[4][14]`` at y 479, straight over bank 2.
- Lane logic in the middle channel's western half, which the global
  placement left open (9,173 um2 of lane B and 2,646 of lane A after global
  placement, up to x 2,246 um). Its nets reached the hub over the macros'
  corners.

Over the decision store the nets joined logic on its west side (the pocket
between the hub macros, x 860 to 880 um) with logic on its east side (x
1,376 to 1,424 um), at the height of its port 0 address pins on the west
edge and its port 1 address pins on the east edge. The 1rw1r macro has its
two ports on opposite edges in every orientation, so logic shared by both
ports' addresses is drawn to both sides. This is not changed in c13.

Fixes
-----

- Slot buffer 1's top row is no longer flipped (28269fe). Both write ports
  then face the middle channel, the bus runs down the hub's east edge and
  along the channel, and the two rows read into the north and south
  margins. Slot buffer 0 keeps its rows, whose write bus reaches the
  channel and the north margin through the column gap and side margins.
- The SE quadrant is blocked for global placement east of its west margin,
  the middle channel included (28269fe).
- The global router keeps 90% of met3 and met4 (adjustments of 0.10, were
  0.25 and 0.15). Neither layer carries cell pins, and met4 was 33% used in
  c12's route. On c12's tree database, five rounds each:

.. list-table::
   :header-rows: 1

   * - trial
     - met1 / met2 / met3 / met4
     - overflow
     - wire (m)
   * - e1b (c12's own route, repeated)
     - 0.45 / 0.35 / 0.25 / 0.15
     - 6,032
     - 5.76
   * - e1
     - 0.45 / 0.35 / 0.10 / 0.10
     - 1,746
     - 5.58
   * - e2
     - 0.45 / 0.30 / 0.10 / 0.10
     - 1,527
     - not read

e1 left 1,250 of its 1,597 reported overflows over macros, most over slot
buffer 1, and 347 in the hub. The gain of e2 on met2, which carries the
cells' pin access, was too small to take. e3 (e1's values, 30 rounds) was
stopped after nine rounds for e4.

Repair order in the global-route stage (e4)
-------------------------------------------

Since 0d88749 the stage opened the incremental route before
``repair_design``, and in c12 that repair gave no progress line in 35
minutes. e4 ran the stage on c12's database with e1's adjustments: with the
route opened first, again no progress line in 8 minutes; with the route
opened after the repairs and before legalization (6d41e2e), as in c9 where
the repair had ended, ``repair_design`` ended in about 5 minutes:

::

    [INFO RSZ-0034] Found 356 slew violations.
    [INFO RSZ-0039] Resized 341 instances.
    [INFO RSZ-0038] Inserted 84 buffers in 126 nets.

The capped setup repair then took the functional WNS from -3.049 to -2.101
ns (TNS -2,252 to -1,862 ns) in 600 moves, and hold repair put in 113
buffers. e4 then stopped in ``repair_antennas``, whose own legalization of
its diodes failed beside the egress in the pocket:

::

    [INFO GRT-0012] Found 1106 antenna violations.
    [INFO DPL-0034] Detailed placement failed on the following 9 instances:
    [INFO DPL-0035]  u_egress.entry\[20\]\[26\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Delay cells taken for buffers
-----------------------------

With global-route parasitics the worst loop path of c12 (-3.08 ns) ran
through ``u_lanes.u_lane_b.u_loop._635_``, a dlymetal6s2s_1 of 0.94 ns.
Synthesis had made it a clkbuf_1, and the placement stage's repair swapped
it: c12's placement held 58 delay cells after ``repair_design`` and 61 after
legalization, before any hold repair. Delay cells are now barred from every
repair but hold repair (the commit after 6d41e2e). In c13 the placement
stage's repair ended at -1.640 ns (TNS -791 ns) against c12's -2.470 ns
(TNS -947 ns).

The loops with global-route parasitics
--------------------------------------

On c12's tree database the loops read -0.820 ns with placement parasitics
and -3.082 ns with e1's global route. In the second path the launch
register's leaf carries a balancing clkbuf_2 that takes 0.47 ns behind the
branch's 0.59 ns edge, so the launch arrives 0.63 ns after the capture, and
the path's small cells (o21ai_0, nand4_1) meet slews of 0.5 to 0.9 ns on
the routed loads:

::

    3.635 ^ balance1265/X (sky130_fd_sc_hd__clkbuf_2)           launch leaf
    4.501 ^ u_lanes.u_lane_b.u_loop.phase_error_negate$_DFF_P_/CLK
    7.300 ^ u_lanes.u_lane_b.u_loop._635_/X (sky130_fd_sc_hd__dlymetal6s2s_1)
   18.575 ^ u_lanes.u_lane_b.u_loop.integ_shift[11]$_SDFF_PP0_/D
   15.870 ^ ...integ_shift[11]$_SDFF_PP0_/CLK                    capture
   -3.082   slack (VIOLATED)

Run c13
-------

c13 is the flow at fcad345 from the floorplan on, with c12's synthesis
(unchanged since), on 8 threads. Its placement and tree stages ran the
delay-cell change (the placement stage was started again once that landed).

.. list-table::
   :header-rows: 1

   * - figure
     - c12
     - c13
   * - loops after detailed placement (ns)
     - -0.643 / -0.625
     - -1.045 / -0.875
   * - gain paths after detailed placement (ns)
     - not read
     - -0.742 / -0.603
   * - sinks of clk at ss (ns)
     - 4.03 to 4.31
     - 4.225 to 4.540
   * - loops after the tree and the capped repair (ns)
     - -0.851 / -0.820
     - -1.001 / -0.917
   * - hold buffers after the tree
     - 352
     - 466
   * - global route, five rounds, on the tree database (e5)
     - 6,032 (1,746 with the new adjustments, e1)
     - 2,404
   * - global route in the flow, 50 rounds
     - not run
     - 626, GRT-0116

c13's global route stopped with its 50 rounds used:

::

    met1            346299        184458          53.27%             3 /  1 / 117
    met2            359510        198409          55.19%             1 /  2 / 76
    met3            379348        175009          46.13%             3 /  0 / 369
    met4            252922         79106          31.28%             1 /  2 / 64
    Total          1338079        636982          47.60%             8 /  5 / 626
    [ERROR GRT-0116] Global routing finished with congestion.

Slot buffer 1 is clean (2 overflows, against about 1,650 in c12). What is
left lies in the hub, along x = 800 to 1,000 um from the decision store's
west edge up to the hub's north edge, 143 of it over the store, and 61 over
slot buffer 0's bank 1, next to lane A's loop. A review of the SE change
(design review row 28) found that the SE blockage took 25,049 um2 of free
area from the placer, whose target rose from 0.56 to 0.58 without a note
(GPL-0302), and that the read transport registers moved towards the top
row's captures at the hub's north edge. The target is now 0.58 with its
reason, and the log check fails on GPL-0302.

Decision store beside the pattern library (c14)
-----------------------------------------------

With slot buffer 1 clean, what c13 left over macros lay over the decision
store, whose two ports have their address pins on opposite edges, with lane
logic on both sides of it. c14 moves the store from x = 900 um to 575.3 um,
80 um east of the library, and the soft-bit pins east of it (358c64d), so
that no pocket is left between the hub macros. It also carries the
synthesis change that keeps the rebuild table's register in front of the
table (f19bbd6, +327 cells, 74,558). c14 ran on 7 threads from a worktree
at that synthesis and floorplan, with the placer raising its target from
0.56 to 0.58 itself as in c13 (cafa5a5 sets 0.58). A review of the move is
row 29 of the design review.

.. list-table::
   :header-rows: 1

   * - figure
     - c13
     - c14
   * - hub density after detailed placement
     - 57.7% (84 bins over 55%, densest 78%)
     - 57.0% (80 bins, densest 70%)
   * - hub density after the tree and its repair
     - 63.2% (96 bins, densest 93%)
     - 62.5% (108 bins, densest 88%)
   * - loops after detailed placement (ns)
     - -1.045 / -0.875
     - -0.855 / -0.874
   * - gain paths after detailed placement (ns)
     - -0.742 / -0.603
     - -0.331 / -0.210
   * - sinks of clk at ss (ns)
     - 4.225 to 4.540
     - 4.098 to 4.383
   * - loops after the tree and the capped repair (ns)
     - -1.001 / -0.917
     - -0.901 / -0.958
   * - hold buffers after the tree
     - 466
     - 418
   * - global route, five rounds, tree database
     - 2,404 (after the tree's repair)
     - 2,301 (before it, e6)
   * - global route in the flow, 50 rounds
     - 626 (6.06 m)
     - 292 (5.98 m)

::

    met1            346853        180010          51.90%             1 /  0 /  7
    met2            359501        192095          53.43%             0 /  1 / 15
    met3            379344        172531          45.48%             2 /  0 / 162
    met4            252984         82198          32.49%             1 /  2 / 108
    Total          1338682        626834          46.82%             4 /  3 / 292
    [ERROR GRT-0116] Global routing finished with congestion.

Two of c14's 76 reported cells lie over a macro. The rest are in the lanes
between x = 1,000 and 1,400 um, around lane A's loop box. In e6's five
rounds the store still had about 300 overflows: logic that the placer had
put in the 40 um of rows between the macros and under the store reached
lane logic east of it. c15 blocks those rows for global placement.

The worst setup path of c14's tree stage is not a loop: the recovery check
from the core reset synchronizer to slot buffer 1's bank 1 read enable
misses by 1.373 ns, and the sample input budget (``smp_tag`` to
``smp_ready``) by 0.429 ns.

Rows between and under the hub macros blocked (c15, not kept)
-------------------------------------------------------------

c15 took c14's floorplan and blocked, for global placement, the rows between
the two hub macros and under them (a trial commit on top of f19bbd6 and
cafa5a5, not in the history), which needs a density target of 0.60. It ran on 7
threads from c14's scan database.

.. list-table::
   :header-rows: 1

   * - figure
     - c14
     - c15
   * - hub density after detailed placement
     - 57.0% (80 bins over 55%)
     - 58.8% (94 bins, densest 82%)
   * - hub density after the tree and its repair
     - 62.5%
     - 64.3% (108 bins, densest 90%)
   * - loops after detailed placement (ns)
     - -0.855 / -0.874
     - -1.242 / -1.151
   * - loops after the tree and the capped repair (ns)
     - -0.901 / -0.958
     - -1.411 / -0.567
   * - sinks of clk at ss (ns)
     - 4.098 to 4.383
     - 4.101 to 4.347
   * - global route in the flow, 50 rounds
     - 292 (5.98 m)
     - 952 (6.23 m), GRT-0116

The store itself came clean (12 overflows in the bins along the south
edge), but the 38,000 um2 or so that the blockage moved out raised the hub's
density by 1.8 points, and the lanes overflowed more, between x = 600 and
1,400 um from y = 400 um up to the hub's north edge, with 73 over slot
buffer 0's bank 1. The blockage is not kept; c14 is the flow.

c14 with global-route parasitics (e8)
-------------------------------------

e8 ran the flow's global-route stage (repairs before the incremental route,
jumpers alone for antennas) on c14's tree database with ``ROUTE_ALLOW_CONGESTION=1``, five
rounds, on 8 threads: 2,488 overflows before the repairs. ``repair_design``
ended in minutes (376 resized, 55 buffers), the capped setup repair reached
-2.277 ns, hold repair needed no buffer, and after the incremental route,
the jumpers (1,171 antenna violations before, 978 after; 624 nets by the
checker) and the fill ``scripts/timing_report.tcl`` read:

::

    PHASE LOOP
    a       -3.626    4.678    4.321
    b       -2.434    4.814    4.320
    GAIN PATHS INTO THE LOOPS (reserve 1.000)
    a       -2.227   -3.227
    b       -2.243   -3.243
    smp_*   input    -1.649    0.267
    sb_*    input     0.089    0.541
    setup, slow            -3.626  -1793.118
    hold, fast              0.066      0.000

With global-route parasitics the loops miss by 2.4 to 3.6 ns, against about
0.9 ns with placement parasitics after the same tree. The overflow of five
rounds makes part of that detours, but e4 on c12's database, with fewer
overflows than c12's own route, read -3.05 ns before repair as well, so the
loops' logic is the larger part.

``scripts/check_clock.tcl`` on e8's database (global-route parasitics, each
corner in its own session) fails: 59 of the tree's nets or pins have no
parasitics, and clk's sinks spread from 4.243 to 4.931 ns at ss (0.688 ns,
limit 0.30; insertion limit 4.00) and from 1.561 to 1.847 ns at ff, against
4.098 to 4.383 ns at ss with placement parasitics. pclk passes (1.614 to
1.742 ns at ss).


Not done
--------

No run reached detailed routing. c14's 292 overflows after 50 rounds are
all but two in the lanes around lane A's loop box, and its routability-
driven placement fell back to no inflation (GPL-0089, the first step asked
for a target of 0.93 against the cap of 0.70), where c13's inflated by 15%.
A trial of 100 rounds on c14's tree database (e7) was stopped after 23
rounds for lack of time, with no figure. The loops miss by about 0.9 ns
after the tree with placement parasitics, and with global-route parasitics
by 2 to 3 ns (e4), so the rule for detailed routing is not met on timing
either.
