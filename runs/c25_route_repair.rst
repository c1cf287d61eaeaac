The global route's detours, the repair's second pass, diodes before routing and the route ECO (a1 to c25)
=========================================================================================================

c23 stopped its global-route stage on one overflow in lane A's loop box at
the first repair's incremental route, and e20, which let that route leave
congestion, ended its second setup repair at -6.220 ns. This record reads
where the loop's slack goes between placement and global route (a1 to a3),
why the repairs at global route end worse than they stand part way (b10),
and where diodes go (c24's antenna stage, x3); and it follows c25, a clean
checkout of the s3 RTL at 7bb5423 with the global-route stage of fb9b967,
and the route ECO stage on c24's route (e21). The runs a1 to b10 and x3
start from c23's or c24's databases, on 2 to 4 threads, with scripts kept
outside the repository; fb9b967 takes their findings into the flow.

a1 to a3: the first global route
--------------------------------

On c23's tree database (d1c6dce, c17's placement), a1 read the worst paths
with placement parasitics and again after the stage's first global route,
before any repair:

.. list-table::
   :header-rows: 1

   * - figure
     - placement parasitics
     - first global route
   * - worst slack, functional mode
     - -0.907 ns (lane B's loop)
     - -9.950 ns (egress clock gate u_egress._1471__copy7)
   * - worst loop path
     - -0.907 ns
     - -6.508 ns (lane A, multiples_w[103] to phase_acc_select_v_n[5])

The global route's loop path holds one net of ten pins, driven by
u_lanes.u_lane_a.u_loop._1943_ (buf_2), at 0.658 pF and 4.96 ns of slew,
which costs it about 5 ns; the egress path holds _59120_ at 0.769 pF
behind a nand3_2 (7.5 ns). The stage's repair_design takes both out, so the
loop path starts its setup repair at -3.090 ns.

a3 measured every net of that route: the length of its guides against the
half perimeter of its pins. 99 nets of at most 12 pins had guides over
1 mm longer than their half perimeter: 57 in lane A's loop area (x 1,000 to
1,400 um, y 800 to 1,200 um) and 26 at the egress, on the die's south edge
between the hub macros (x 600 to 1,000 um, y 0 to 200 um). The longest,
_59120_ of the egress (4 pins, 307 um of half perimeter), took 5,175 um of
guides over all four layers. The route ends without overflow by these
detours; they are congestion, not a fault of the parasitic estimate.

b10: the setup repair's second pass
-----------------------------------

b10 ran the global-route stage on c23's tree database with every net routed
again after each repair's legalization, in place of the incremental routes
(not in the flow). Its first repair repeats c23's and e20's to the move.
The worst path, read every ten moves, fell from -3.090 ns to -2.218 ns by
move 489 and stood at -2.245 ns at move 600, where -max_iterations ends the
pass on the worst path. The pass over the worst fifth of the endpoints
(-repair_tns 20) then took the worst path to -3.662 ns with one buffer at
move 605, and ended at -3.407 ns after 847 moves:

.. list-table::
   :header-rows: 1

   * - move
     - 0
     - 100
     - 300
     - 489
     - 600
     - 605
     - 847
   * - worst slack (ns)
     - -3.090
     - -2.534
     - -2.284
     - -2.218
     - -2.245
     - -3.662
     - -3.407

After the full route the second repair started at -2.415 ns (e20, after an
incremental route: -2.607 ns), reached -2.196 ns within its 200 moves and
then -7.068 ns and -4.454 ns in the second pass. Each buffer that the pass
adds is routed through what capacity the route has left, and the pass
judges each move by its own endpoint, so a detour that it makes on the
worst path stays. The global-route stage now repairs the worst path alone
(-repair_tns 0) in both repairs.

Routing every net again was not kept: estimate_parasitics then warned of
168 nets with a pin off their route (EST-0026), and the last route, with
50 rounds, stopped on 28 overflows of one track each (29 in all) at the
egress and the decision store's ports, x 593 to 1,001 um, y 0 to 48 um.
The stage now lets the first incremental route leave congestion, since the
second repair routes its own changes again, and if the last incremental
route cannot clear its overflow, routes every net again with 100 rounds
before it stops.

c24's antenna stage and x3: diodes
----------------------------------

c24's antenna stage (7bb5423's ``flow/11_route_antenna.tcl`` on c24's
route, 5 threads) found 623 nets over the antenna ratio and put in 2,719
diodes. The legalizer moved 641 of them a short way and no other cell, and
the router's first iteration after them held 20,663 violations, then 7,753,
6,989, 4,689, 4,086 and 3,625 after iteration 5, where the run was stopped
(1 h 30 min): the diodes stand on sites over which the route had run other
nets' met1 and li1, where c24's route itself had ended with 46. So c24 was
not taken to its final stage, GDS and sign-off. x3 put the same 2,719 diodes into c24's route
with every other cell locked: 87 s, no cell moved, no check_placement
fault. The global-route stage now puts its diodes in on the global route
with every other cell locked, in place of jumpers alone, so that the
router routes them with the design and the antenna stage after it has
only what is left.

c25: the s3 RTL from a clean checkout
-------------------------------------

c25 built a clean checkout of 7bb5423 (the s3 RTL, the tree with the gates
cut by load) to the tree's repair on 6 threads in 1 h 25 min, and started
the global-route stage of fb9b967 on 10 threads. Placed and after the tree
it stood where c17 did (loops -0.934 and -0.743 ns placed, -0.945 ns after
the tree's repair, hold +0.054 ns at ff), but its legalized half perimeter
was 4.5% over c17's after detailed placement (3,186,747 against
3,049,141 um) and 7% after the tree (3,572,126 against 3,338,257 um), and
its first global route left 1,498 overflows after 50 rounds (c17 and c23:
none), with 11% more demand (633,991 against 572,534 tracks). 1,340
congested cells lay at the hub's foot: over and beside the decision store
and the pattern library (x 400 to 1,200 um, y 0 to 600 um). The stage was
stopped after its first repair_design, since its last route could not have
cleared that.

The cause is in the placement's loop boxes. Placement sets each phase
loop's box at the centroid of the loop's first placement and, where two
boxes meet, moves the later box to the nearest free side; the boxes were
taken in order of size. The s3 rework left lane B's loop 299 cells larger
than lane A's (14,240 against 13,941), the reverse of c17, so lane B's box
took the place east of x 639 um, and lane A's, whose centroid stood at
x 1,326 um, went to x 191 to 609 um, 900 um west of its lane. In c17 lane
A's box stood at x 723 to 1,145 um and lane B's at x 273 to 693 um.
From 3b3e66f the boxes are taken from east to west by centroid, which
gives c17's order for either size. c26 continues c25's build folder from
placement at 3b3e66f.

e21: the route ECO stage on c24's route
---------------------------------------

e21 ran ``flow/11_route_eco.tcl`` of 530f77a on c24's main route (46 router
violations, no antenna repair), on 5 threads, with the antenna rounds after
the ECO set to none in its copy of the settings. Each corner was extracted
in a session of its own (2 minutes each). Functional mode at ss, on the
extraction before the ECO and with global-route estimates for the changed
nets after its repairs:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the repairs, before routing
   * - worst setup slack
     - -2.026 ns
     - -1.275 ns
   * - setup TNS
     - -546.6 ns
     - -345.5 ns
   * - worst hold slack (both modes)
     - -0.155 ns (the scan input of tap_imaginary[45])
     - +0.019 ns
   * - slew and capacitance lines over the limit
     - 81
     - 64

repair_design resized 43 cells and put in 10 buffers; the setup repair
resized 155 cells and swapped the pins of 54 (no buffer, by the stage's
settings); hold took 8 delay cells and 3 plain buffers: 194 cells new or
resized. With every other cell locked, one resized egress cell
(u_egress._176_) found no site within 100 um (DPL-0036), which stopped the
first attempt; the stage now legalizes such a cell within the flow's limit,
and it moved 168.8 um. The wires of 658 of the 681 changed nets were
destroyed.

The router's first iteration then held 21,548 violations at 30%, as e18's
did (22,327 at 30%, 326 cells) where e19's two buffers had left the
route's 15. The run was stopped there. e18, e21 and c24's antenna stage
all took the fill out of a route that had been made with its fill in place;
e19's route had none. x4 tested that alone: c24's route with its fill taken
out and nothing else changed, the router's first iteration only (5
threads). It ended with the route's own 46 violations, so the fill is not
the cause. What the three share is cells put into a finished route: a
diode, a resized cell or a buffer takes sites over which the route runs
other nets' li1 and met1, and each short starts a rip-up around it. The
ECO's route therefore gets the main route's schedule (24 iterations), and
the flow puts its diodes in before the route.

c26: the loop boxes by centroid
-------------------------------

c26 continues c25's build folder from placement at 3b3e66f, on 10 threads;
synthesis, floorplan and scan are c25's. Lane A's loop box now stands at
x 727 to 1,145 um and lane B's at x 275 to 697 um, as in c17.

.. list-table::
   :header-rows: 1

   * - figure
     - c17
     - c25
     - c26
   * - legalized half perimeter, detailed placement
     - 3,049,141 um
     - 3,186,747 um
     - 3,056,012 um
   * - legalized half perimeter, after the tree
     - 3,338,257 um
     - 3,572,126 um
     - 3,385,278 um
   * - loops placed (a, b)
     - -0.859, -0.837 ns
     - -0.934, -0.743 ns
     - -0.441, -0.574 ns
   * - loops after the tree's repair (a, b)
     - -0.959, -1.037 ns
     - -0.945 ns (worst)
     - -0.636, -0.910 ns
   * - gain paths after the tree (a, b)
     - not read
     - not read
     - -0.366, -0.492 ns
   * - first global route
     - no overflow (572,534 tracks of demand)
     - 1,498 overflows (633,991)
     - 135 overflows (607,222), on three cells at lane A's loop box (met3 93, met4 41)

After the tree the launch branch of lane B's worst loop path arrives 0.46 ns
after its capture branch (4.475 against 4.015 ns), and lane A's 0.46 ns
(4.415 against 3.956 ns). The hub holds 64.7% of its rows after the tree
and its repair (106 bins of 100 um over 55%, densest 94% east of the
decision store at the die's foot), against the plan's 55%.

With placement parasitics after the tree, ``scripts/check_clock.tcl`` on
c26's tree database fails: clk 4.342 to 4.737 ns at ss, 0.395 ns of skew,
against at most 4.0 ns and 0.30 ns (c23 on c17's placement: 4.274 to
4.522 ns).

c26's first global-route stage (fb9b967, 10 threads):

.. list-table::
   :header-rows: 1

   * - step
     - worst setup slack, functional, global-route parasitics
   * - after repair_design (455 resized, 223 buffers)
     - -4.056 ns
   * - first setup repair, 600 moves on the worst path
     - -2.469 ns (TNS -2,179.5 ns)
   * - after the incremental route, which left congestion (allowed)
     - -3.904 ns
   * - second setup repair, 200 moves
     - -2.464 ns

Hold repair with delay cells left -0.762 ns and -0.706 ns on the scan input
of u_search.lane[0].u_corr_lane.tap_real[50] (RSZ-0064); the pass of plain
buffers took it to -0.013 ns with 8 buffers. The last incremental route,
told to allow no congestion, then ran on one thread for over 30 minutes
without a line, as e20's had for over an hour, while the first route's 135
overflows on nets that it does not route stood. It was stopped, and from
7716ea6 the last incremental route may leave congestion, and a full route
of 100 rounds that allows none follows wherever overflow, or no report, is
left. c26's global-route stage was started again at 7716ea6 (10 threads).

Its repairs repeated the first attempt's figures, and its last incremental
route, allowed to leave congestion, left it on 140 routing cells. The full
route of 100 rounds that followed stopped at round 88 on GRT-0230 (the
router may raise its total overflow only so many times) with 160 overflows
(met3 104, met4 52, met2 4), and the stage failed on GRT-0116:

.. code-block:: text

   met2            359501        189294           52.65%             0 /  1 /  4
   met3            428467        186848           43.61%             2 /  0 / 104
   met4            295587         97447           32.97%             1 /  1 / 52
   Total          1428668        645311           45.17%             3 /  2 / 160
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report holds ten cells of one track each. Five stand at the
mouth of the channel between the hub's two macros (pattern library x 40 to
495 um, decision store x 575 to 1,031 um), in the gcell row just below
their top edge (y 476 to 483 um, x 510 to 566 um), on nets of the
correlator lane, the decision store's port-1 address, the pass control and
two clock nets. Three are under the decision store (x 800 to 814 um, y 34
to 48 um), on the clock net balance459_clk of registers that the placer had
put in the four rows between the die's foot and the macro's halo, and one
each at the decision store's top edge (x 925 um) and the channel's corner
(x 573 um, y 476 um): the last five are gcells of no capacity, on the
macro, that a net to one of its pins enters. The 140 cells that the last
incremental route had left held 37 under the decision store and 16 at the
channel's mouth; the rest lie in the lanes east and north of it (x 700 to 1,200 um,
y 500 to 1,000 um), where the hub's density is highest (94% in one bin).
From 8c1b05b global placement blocks the channel between the two hub
macros and the rows under them, as it blocks the slot buffers' margins
(c27).

With placement parasitics at ss on c26's tree database, lane A's 466 loop
registers hang on 94 leaf nets and their clocks arrive between 4.359 and
4.568 ns (median 4.425 ns), lane B's 466 on 89 leaf nets between 4.359 and
4.547 ns: the loop branch of the settings holds each loop under one branch,
but the gates cut by load leave the loop's registers on many leaves whose
arrivals spread by about 0.2 ns.

e22 repeated e21 with the stage of b77906d (the ECO's route on the main
route's schedule, 5 threads). Its repairs repeated e21's to the cell, and
the router's first iteration held 67,804 violations at 90% after 50
minutes, about what the main route's first iteration leaves on the whole
design (c24: 64,376). The ECO's route thus costs about a whole detailed
route; why 194 cells and 658 rerouted nets give that many, where two hold
buffers gave the route's own 15 (e19, whose script destroyed no wire), has
not been read. e22 was still routing when this record was written.
