c39, c40 and f2: the fixed RTL in the frozen hub
================================================

Runs c39 and c40 laid out the RTL with the second search (c39, ae67f90,
84,594 cells) and then with the lanes' gain shift and starting angle (c40,
4048d46, 87,369 cells) with the committed flow on 8 threads. Both stopped
at global route. The hub (the SW quadrant) held 72.8% and 73.8% of its rows
after the tree and its repair, against the 55% of the plan, and c39's first
global route left 8,321 overflows on every signal layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            441087        230111           52.17%             7 /  1 / 2322
   met2            443564        245535           55.36%             1 /  7 / 2288
   met3            428392        179403           41.88%            11 /  1 / 2392
   met4            302505         89796           29.68%             1 /  7 / 1319
   Total          1615548        744845           46.10%            20 / 16 / 8321
   [INFO GRT-0018] Total wirelength: 7145646 um
   [INFO GRT-0303] Global routing runtime = 00:26:38

The stage was stopped in its first repair, and c40's in its first route.
The hub density measures what the route found. c40's cells after the tree
sit in the hub as follows (``scripts/density_report.tcl``):

.. code-block:: text

   hub density 73.8% (805569 um2 of cells on 1091871 um2 of rows)
     u_lanes.u_lane_b.u_loop                      89412         0
     (clock tree)                                 87368      7995
     u_lanes.u_lane_a.u_loop                      83614      4270
     (top)                                        72891     14073
   bins over 55%: 115 of the hub's 100 um bins, densest 95%

The two phase loops and the clock tree take 0.26 mm2 of the hub's 1.09 mm2
of rows. The tree holds 2,044 clock gates (223 from synthesis and 1,821
copies) and 2,230 balancing cells (``8_cts.log``). Cells at the top level add
0.073 mm2. Global placement itself read 59.6%.

In c39 each loop's box lay 300 to 550 um west of the centroid of the cells
that its loop drives (lane A's centroid at x 1,362 um, its box 728 to
1,145 um; lane B's at 923 um, its box 277 to 698 um), and the worst paths of
both loops spread over about 250 um.

f2a and f2 tried the far margins of run f1 again on the present RTL, on a
working copy that was not committed: both slot buffers against the die's
far edges, and 60 um instead of 90 and 80 um for the column gap and the
middle channel, so that the NW quadrant's south margin and the SE quadrant's
west margin grew to 84.7 and 84.6 um. f2 also moved the loop boxes' limit
from 400 to 250 um from the hub's east edge. The hub then held 57.0% (f2a)
and 56.9% (f2) after global placement and 70.5% after the tree (f2), but
the loops were 0.8 to 2.0 ns slower placed, and lane A 0.8 ns slower after
the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - c39 (ae67f90)
     - c40 (4048d46)
     - f2a
     - f2
   * - hub, global placement
     - not read
     - 59.6%
     - 57.0%
     - 56.9%
   * - loops, placed (ns)
     - -1.122 and -2.504
     - -1.089 and -3.410
     - -2.262 and -1.922
     - -3.080 and -4.539
   * - hub after the tree and its repair
     - 72.8%
     - 73.8%
     - not run
     - 70.5%
   * - loops after the tree (ns)
     - -1.199 and -3.431
     - -1.121 and -3.409
     - not run
     - -1.911 and -3.317
   * - TNS after the tree (ns)
     - -646.7
     - -460.4
     - not run
     - -821.0
   * - hold at ff after the tree (ns)
     - -0.078
     - -0.100
     - not run
     - -0.151
   * - first global route
     - 8,321 overflows
     - stopped
     - not run
     - not run

Three points of the hub are not enough. The fixed RTL needs about 0.15 mm2
less in the hub after the tree to reach the plan's 55%, which is more than
the far margins give, so the floorplan change was not kept. The loops'
placement moves their slack by up to 1.5 ns from run to run.

On c40's tree database the sign-off's size, structure, equiv, crossings and
rtl checks of stepping A passed. Stepping B's ECO on the same database
(c40b, ``eco/stepping_b.tcl``) added 58 cells and moved none, and equiv,
frozen, rtl, crossings and size passed. Its stage-9 timing read the gain
paths at -2.866 ns and TNS at -744.9 ns with placement parasitics.

Not run: global route to its end, detailed routing and the whole sign-off of
any of these runs.
