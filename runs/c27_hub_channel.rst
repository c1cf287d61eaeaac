The hub macros' channel blocked for placement, and the route ECO's lost wires (c27, x5 to x10)
=============================================================================================

c26's global-route stage ended with 160 overflows of one track at the mouth
of the channel between the hub's two macros and under the decision store
(`runs/c25_route_repair.rst`). c27 blocks that channel and the rows under
the hub macros for global placement (8c1b05b) and runs the flow from
placement on. Beside it, x5 to x10 read why the route ECO's detailed
route started from about a whole route's violations on c24's route (e21,
e22). The trials x5 to x10 ran on 2 to 4 threads with scripts kept outside
the repository; their findings went into the ECO stage as described at the
end.

c27: the channel and the foot blocked
-------------------------------------

c27 runs ``make signoff`` at 8c1b05b on 11 threads in a copy of c26's
build folder, so synthesis, floorplan, power grid and scan are c26's (the
content keys matched) and placement onwards ran again. The blockages cover
x 495.3 to 575.5 um up to y 504.1 um (the channel and its halos' top) and
x 20.0 to 1,050.8 um up to y 37.6 um (the rows under both hub macros); like
the slot buffers' margin blockages, they are removed after global placement,
so the repair buffers and the legalizer may still use those rows. The
placer's free area fell, and it raised its target density from 0.58 to
0.60 (GPL-0302, utilization 59.157% against 57.562% in c26).

.. list-table::
   :header-rows: 1

   * - figure
     - c26 (3b3e66f)
     - c27 (8c1b05b)
   * - loops after detailed placement (placement parasitics)
     - -0.441 / -0.574 ns
     - -0.539 / -0.693 ns
   * - clk sinks after the tree, ss (placement parasitics)
     - 4.342 to 4.737 ns
     - 4.177 to 4.429 ns
   * - loops after the tree's repair
     - -0.636 / -0.910 ns
     - -0.577 / -0.824 ns
   * - worst loop path's clocks after the tree's repair, launch / capture
     - 0.46 ns later at launch
     - lane A 4.272 / 3.857 ns, lane B 4.256 / 3.804 ns
   * - hub density after the tree's repair
     - 64.7% (106 bins of 100 um over 55%, densest 94%)
     - 64.4% (105 bins over 55%, densest 86%; the channel's bins 1 to 6%)
   * - first global route
     - 135 overflows after 50 rounds
     - none after 26 rounds (5.61 m, 8 min 52 s)
   * - first setup repair (worst path, 600 moves)
     - -2.469 ns
     - -2.147 ns
   * - second setup repair (200 moves)
     - -2.464 ns
     - -2.532 ns
   * - last incremental route
     - congestion on 140 routing cells
     - congestion on 9 routing cells
   * - full route of 100 rounds that follows
     - 160 overflows at round 88 (GRT-0230), stage failed
     - none after 27 rounds (5.63 m, 7 min 5 s)
   * - antenna rounds at global route
     - not reached
     - 5 rounds, 3,360 diodes and 353 jumpers, 3 violations left
   * - after the stage, global-route parasitics
     - not reached
     - loops -3.147 / -3.478 ns (TNS -1,727.1 ns), hold -0.042 ns at ff

The global-route stage of c27 is the first of the frozen outline to end
without overflow with the repairs of fb9b967 in it. Its full route, which
stands in where the last incremental route leaves congestion, routes every
net again, and the loops' slack after it (-3.147 and -3.478 ns) is about
1 ns worse than the second repair's -2.532 ns, since the repairs' buffers
were placed for the incremental routes' detours.

In both loops the stage reports give the worst path's launch clock about
0.45 ns after its capture clock (after the tree's repair: lane A 4.272
against 3.857 ns, lane B 4.256 against 3.804 ns; after the stage: 4.918
against 4.457 ns and 4.842 against 4.298 ns). These are the derated
arrivals, late at launch and early at capture with the 5% OCV. Lane A's
path after the tree's repair, expanded (t2, 4 threads), shares the trunk
down to clk_branch_1 (3.238 ns late, 2.929 ns early), whose 0.308 ns the
clock reconvergence pessimism gives back; below it the launch register
hangs on clk_leaf_9, balance518 (clkbuf_4) and gate copy 36 (1.034 ns
late), the capture register on clk_leaf_12 and gate copy 53 (0.927 ns
early). So the loop's leaves cost it about 0.11 ns, not 0.45 ns; the path
itself is the clock-to-output of 0.707 ns and 30 cells of 10.85 ns with
placement parasitics, against 11.09 ns left after the 0.36 ns of
uncertainty and 0.553 ns of setup.

The stage's hold repair left -0.093 ns on the scan input of
u_search.lane[0].u_corr_lane.tap_imaginary[59] (RSZ-0064) before its pass
of plain buffers, and -0.042 ns at ff at the stage's end.

c27's detailed route started on 11 threads with the route stage's schedule
(24 iterations) and was stopped in its first iteration: the placer's raised
target density fails the log check of the flow's placement stage, so the
commit after this record sets the density to 0.60, which changes the
placement stage's key, and the machine went to a run of that commit from
a clean build folder (r1) instead, whose route can carry on to sign-off.

x5 to x10: why the route ECO routed everything again
----------------------------------------------------

e21 and e22 took c24's route through the ECO stage of fb9b967 and
b77906d: 194 cells new or resized, 681 nets changed and 658 of their wires
destroyed, and the router's first iteration then held 97,153 violations
(e21's log, 55 minutes), about a whole route's (c24: 64,376).

.. list-table::
   :header-rows: 1

   * - trial
     - what it did on c24's route
     - result
   * - x5
     - 658 random signal nets' wires destroyed, no cell changed, an
       incremental global route around it, the router's first iteration
     - no guide changed; 1,415 violations after the first iteration
       (the route's own 46 before)
   * - x6
     - the ECO stage's repairs as in e21, then the incremental global route
     - 3,704 nets' guides changed, none of them with a wire left; 78,013
       nets with a wire against 82,472 before and 658 destroyed
   * - x7
     - the repairs on placement estimates with the extraction read over
       them, no incremental route during the repairs
     - stopped in repair_design on EST-0104 (inconsistent parasitics
       state): the estimates and a read SPEF do not mix
   * - x8
     - e21's repairs in one session writing a change list, and a second
       session that loads the route, makes the listed edits between
       ``global_route -start_incremental`` and ``-end_incremental`` and
       destroys the 681 listed nets' wires
     - 78,110 nets with a wire after the global route: the router still
       took out 3,704 wires beyond the list
   * - x9
     - x8's edits again, listing the nets that lost a wire
     - 3,704 (3,638 signal, 66 clock), small nets of 2 to 5 pins around
       the edited cells (1,092 in the 200 um bin at x 1,200, y 800 um,
       lane A's loop); with every track of met1 and met2 given to the
       global router, 3,185
   * - x10
     - x8's edits with every wire detached from its net before the
       incremental route and attached again after it, the listed nets'
       wires destroyed; the router's first iteration
     - every parked wire came back (81,814 nets with a wire, 82,472 less
       658); 10,844 violations after the router's first iteration (10 min
       30 s; e21: 97,153 after 55 min), 6,445 of them met1 shorts

So the incremental global route takes out the wires of nets around the
edited cells that it routes again, whatever the repairs did; a change list
made between its start and end does not avoid that. Parking the wires
does: the global router gives the rerouted neighbours new guides but
leaves their wires alone, and the detailed router then routes only the
listed nets and the shorts that the new and resized cells make.

From the commit that carries this record the route ECO runs in two
sessions: the repair session (``ECO_PHASE=repair``, log
``11_route_eco_repair.log``) repairs on the extraction as before, legalizes
with every unchanged cell locked and writes its edits as
``11_route_eco_changes.tcl`` in the build folder; the route session
(``flow/11_route_eco_route.tcl``) loads the route again, parks every wire,
makes the edits inside an incremental global route, destroys the listed
nets' wires, attaches the rest again (and fails if any is missing), and
routes with the main route's schedule.

The parking is shared (``park_wires`` and ``restore_wires`` in
``flow/route_tools.tcl``) by the ECO's route session and stepping B's ECO
(``eco/stepping_b.tcl``, not yet run with it). ``restore_wires`` fails
unless every parked wire is destroyed or attached again; x13 dropped one
of c24's 82,472 parked wires from its list and saw it fail ("82472 parked,
0 destroyed and 82471 attached again"). The route session was run to its
detailed route on c24's route with x8's change list, once as committed
and once with the shared procedures (x11: 681 listed nets, 658 wires
destroyed, 81,814 attached again).

x12 ran the committed route session of c6dfba3 through its detailed route
on c24's route with x8's change list (4 threads; stopped for 19 minutes
while CI ran). The router's counts after each iteration:

.. code-block:: text

   iteration   0      1      2      3      4      5      6      7
   violations  10,844 7,704  7,047  5,437  4,755  4,447  4,085  3,786
   minutes     10     8.5    6      21.5   14.5   13     13     13

c24's main route had 2,345 left after its iteration 7 (12 threads). The
route of the change list thus converges, but slowly. Its first iteration
left 10,844 where 658 random nets rerouted alone left 1,415 (x5); the
difference was not split between the 194 new and resized cells under the
route's wires and the listed nets' place around them, in the loops'
dense boxes.

x14: where the router's last markers stand
------------------------------------------

c24's route reports after iterations 10, 15 and 20 and at its end put the
markers in lane A's loop box: 452 of 803 in the two 100 um bins at x 1,200
to 1,400 um, y 900 um after iteration 10, and 45 of the last 46 in the bin
at x 1,300, y 900 um, as in c21 (all within x 1,281 to 1,340 um, y 946 to
976 um). A window of 70 x 40 um there (x 1,275 to 1,345 um, y 940 to
980 um) on c24's route holds 547 cells, 257 of them lane A's loop logic
(79 nand2_1, 58 a22oi, 38 inverters, 16 nand4 among them) and 921 signal
pins, 0.33 per um2 against 0.25 over the hub. Iterations 9 to 19, whose
markers lay mostly in that box, took 2 h 25 min of the route's 4 h 13 min
with 1.2 to 2.7 of its 12 threads busy (CPU time over elapsed time). It is
a pin-density spot of the loop, not one cell.

c28: loop cells padded (void)
-----------------------------

c28 took r1's build folder from scan (the same synthesis, floorplan and
scan) and set ``set_placement_padding -instances`` of one site on the left
of the 28,181 loop cells before the second global placement (4 threads, a
script outside the repository's history). Its global placement, legalized
half perimeter (2,944,370 um before and 3,049,069 um after legalization)
and placed loop slacks (-0.401 and -0.816 ns) equal r1's to the digit: the
global placer does not read instance padding, which only the legalizer
uses, and each stage legalizes in a session of its own. The trial was
stopped at the tree stage. It also shows that r1's placement does not
depend on its thread count (11 threads against c28's 4).

r1, c29: a clean build, and the loops padded at legalization
------------------------------------------------------------

r1 runs ``make signoff`` at c6dfba3 from a clean build folder (11
threads). Its synthesis key equals c27's, but its netlist does not: the
four syntheses of that key on this machine (c27's from c25's folder, r1's,
and two more run side by side, syn1 and syn2) gave four netlists whose
cells and cell names are the same and whose hidden net numbers differ (the
first difference at line 75,242: ``.A1(_09034_)`` against
``.A1(_09144_)``). The placements then differ: r1's placed loops are
-0.401 and -0.816 ns (c27 -0.539 and -0.693), its first global route left
155 overflows after 50 rounds (c27 none after 26), its first setup repair
ended at -4.792 ns (c27 -2.147 ns), and its last incremental route left
congestion on 272 routing cells, so its stage routed everything again. That
full route ended its 100 rounds with 166 overflows (met3 148, met4 17, met2
1; its report names two gcells, in lane B's area at x 700, y 800 um and at
the decision store's top edge at x 800, y 400 um), and the stage stopped on
GRT-0116.

The nets that synthesis names with autoname were hidden after it, and took
their numbers in an order that changes from run to run. Renamed instead to
their unit path, ``w`` and a number, in the sorted order of their autoname
names, two syntheses side by side (syn5, syn6) wrote the same netlist byte
for byte (17.96 MB against 12.0 MB); with the names left public and long,
two (syn3, syn4) agreed too, at 63.8 MB. The flow takes the sorted renaming
from the commit after this record, which changes every stage's input.

c29 takes r1's build folder from its repair stage (r1's netlist and
placement) and pads each of the 24,533 cells of the two loop units by one
site on their left at the first legalization (4 threads, a script outside
the repository's history):

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - c29 (loops padded)
   * - legalized half perimeter
     - 3,049,069 um
     - 3,060,156 um
   * - loops after detailed placement
     - -0.401 / -0.816 ns
     - -0.674 / -1.330 ns
   * - clk sinks after the tree, ss
     - 4.213 to 4.469 ns
     - 4.187 to 4.440 ns
   * - loops after the tree's repair
     - -0.701 / -1.098 ns
     - -0.859 / -1.296 ns
   * - first global route
     - 155 overflows after 50 rounds (16 min 17 s)
     - none
   * - first setup repair, worst path
     - -4.792 ns
     - -2.895 ns

On the same netlist the padding costs the placed loops 0.27 and 0.51 ns
and gives the first global route room enough to end without overflow and
without the detours that cost r1's first repair about 1.9 ns more. The
flow takes the padding from the same commit (``loop_cells`` and
``loop_padding``, legalization section of the settings).

c29's stage then went as r1's did: its second setup repair ended at
-2.978 ns, its last incremental route left congestion on 239 routing
cells, and the full route that followed ended its 100 rounds with 151
overflows (met3 133, met4 17, met2 1) and stopped the stage on GRT-0116.
Its congestion report names one gcell, of no capacity, on the decision
store's top edge (x 700, y 400 um bin), as r1's names one there among its
two and c26's five among its ten: a net to one of the macro's top-edge
pins there enters a gcell that the macro covers. Of the four stages of
the frozen outline with this stage's repairs, c27's alone ended without
overflow; the others failed in the full route that follows a last
incremental route with congestion left (c26 140 cells, r1 272, c29 239;
c27 9).

r2 runs ``make signoff`` at dd352e7 from a clean build folder (11
threads). Its synthesis wrote the same netlist as syn5 and syn6, byte for
byte. It padded 24,539 loop cells; its loops stood at -0.880 and -0.954 ns
after detailed placement and -1.034 and -1.044 ns after the tree's repair,
the tree reached 4.184 to 4.437 ns at ss with placement parasitics, and
the hub held 64.4% of its rows after the tree's repair (109 bins of 100 um
over 55%, densest 96%). Its first global route ended without overflow
after 35 rounds (5.98 m, 9 min), its repair_design resized 448 cells and
put in 308 buffers, and its first setup repair on the worst path stopped
after 150 moves and went back to its best state, at -4.767 ns after move
100 (82 resized, 9 buffers, 9 pin swaps; move 110 had taken it to
-5.988 ns), in lane A's loop. The stage was still running when this record was written.
