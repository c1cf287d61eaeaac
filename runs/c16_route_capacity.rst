Global-route capacity and detours, trials e9 to e12 and runs c16 and c18
========================================================================

c14's placement and tree left 292 overflows after the flow's 50 rounds of
global route, each of one track, all but two in the lanes around lane A's
loop box. The trials below route c14's tree database (``9_cts_repair``)
again with other layer adjustments, on 3 to 6 threads, with the global
route and its parasitics in the same session. Runs c16 and c18 then take
that database through the flow's global-route and detailed-route stages.

Global route with every met3 and met4 track
--------------------------------------------

e9 set the met3 and met4 adjustments to 0 (they were 0.10), and kept met1
at 0.45 and met2 at 0.35 for pin access. Global route ended without
overflow after about 40 rounds:

.. code-block:: text

   met1            346853        166685           48.06%             0 /  0 /  0
   met2            359501        171100           47.59%             0 /  0 /  0
   met3            428467        162386           37.90%             0 /  0 /  0
   met4            295587         77181           26.11%             0 /  0 /  0
   Total          1430408        577352           40.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5502832 um

The rounds that removed the last overflows did so with long detours. In
e9b (e9 again, with the loop summary in the same session), 92 nets have a
route whose bounding box exceeds that of their pins by more than 300 um,
and 25 by more than 1,000 um, 14 of them driven from lane A's loop. One
of them, the 10-pin net ``_38393_`` of lane A's product trees, whose pins
lie within 284 x 27 um, was routed through the NW quadrant up to
y = 1,504 um: 0.613 pF of wire against 0.076 pF with placement parasitics.
Before any repair, the loops read -7.228 ns (lane A) and -3.035 ns
(lane B).

The nets in the box x 1,100 to 1,550 um, y 850 to 1,031 um, the hub's
northeast corner into which lane A's loop had spread, carried 458 mm of
guides from lane A's loop against 23 mm from nets that only pass through,
so the demand there is the loop's own wiring.

e11 repeated e9b with ``-critical_nets_percentage 10``. The route was the
same to the micron (5,502,832 um) and so were the loop figures, so the
option does not change the rip-up on this database.

e10, with the clock nets allowed on met2 to met4, was stopped after 16
rounds to free its threads, with no figure.

Less reserve on met1 and met2
-----------------------------

e12 set met1 to 0.30 and met2 to 0.25, with met3 and met4 at 0. Global
route ended without overflow after 16 rounds, in 3 minutes 44 seconds
against 11 minutes for e9b:

.. list-table::
   :header-rows: 1

   * - trial
     - adjustments met1, met2, met3, met4
     - overflow
     - wirelength (m)
     - routes over the pin box by 300 / 1,000 um
     - loop a / loop b before repair (ns)
     - whole design (ns)
   * - c14
     - 0.45, 0.35, 0.10, 0.10
     - 292
     - 5.98
     - not measured
     - not measured
     - not measured
   * - e9b
     - 0.45, 0.35, 0, 0
     - 0
     - 5.50
     - 92 / 25
     - -7.228 / -3.035
     - -11.471
   * - e12
     - 0.30, 0.25, 0, 0
     - 0
     - 5.18
     - 16 / 0
     - -3.103 / -2.805
     - -3.778

c16 (e9's adjustments) and c18 (e12's) then ran the flow's global-route
stage on c14's tree database, with its repairs with global-route
parasitics, the incremental route, the antenna jumpers and the fill, on 8
and 7 threads:

.. list-table::
   :header-rows: 1

   * - run
     - adjustments
     - loop a / loop b (ns)
     - whole setup (ns), TNS
     - hold at ff (ns)
     - antenna nets after the jumpers
   * - c16
     - 0.45, 0.35, 0, 0
     - -6.131 / -2.440
     - -6.131, -2,369
     - 0.050
     - 716
   * - c18
     - 0.30, 0.25, 0, 0
     - -2.517 / -2.301
     - -2.764, -1,459
     - 0.038
     - 520

In both, the reset recovery path into slot buffer 1 that c14's tree stage
left at -1.373 ns meets with 1.96 ns after the stage's repairs.

Clock tree with global-route parasitics
---------------------------------------

``scripts/check_clock.tcl`` on c18's global-route database at ss fails:

.. code-block:: text

   FAIL 61 of the tree's nets or pins without parasitics, first balance1576/X
     every sink                                                   8793    4.228    4.483    4.873
     skew (limit 0.30)                                                                      0.645
     insertion (limit 4.00)                                                                 4.873

The latest sink, a flop of lane B's phase store, hangs below two clock gates
in series (a bank gate of synthesis behind its own copy of the lane gate,
0.86 ns together), a leaf, a branch and the trunk end ``clk_trunk_8``,
which drives six branches over 506 x 720 um with a 0.78 ns slew. Two
balancing cells on that path, sized with placement parasitics, add
0.95 ns: with the routed wires their branch is no longer early but the
latest.

Trial e13 took a second balancing pass with global-route parasitics on
c18's database, in a session of its own and without routing the changed
nets: every chain above a branch later than the target lost cells, longest
first, the target being the latest sink with every chain above it taken
out (4.491 ns), and the early branches then got chains as before. It took
out 166 chain cells and added 478, and the sinks then read 4.235 to
4.729 ns: the added chains, sized from the table's delays for one clock
input, came out slower against the routed loads. The pass is not in the
flow. Even without any chain the tree's latest sink reads 4.49 ns with
global-route parasitics, so the 4.0 ns insertion limit needs a faster
trunk end and no gate in series before balancing can meet it.

The committed flow from a clean checkout
----------------------------------------

c17 is a clean clone of cbfbc8b built by ``make`` up to the global-route
stage on 7 threads. Its placement differs a little from c14's, which had
been placed with a target of 0.56 that the placer raised to 0.58 itself
(GPL-0302), where c17 asked for 0.58. Global route ended without overflow
after about 20 rounds:

.. code-block:: text

   Total          1430443        572534           40.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5459659 um

.. list-table::
   :header-rows: 1

   * - stage of c17
     - loop a / loop b (ns)
     - whole setup (ns), TNS
     - hold at ff (ns)
     - other
   * - after the tree and its repair (placement parasitics)
     - -0.959 / -1.037
     - -1.037, -289
     - -0.080 after 421 hold buffers
     - clk 4.154 to 4.485 ns at ss
   * - after the global-route stage (global-route parasitics)
     - -3.812 / -2.583
     - -3.812, -1,698
     - -0.119
     - 703 antenna nets after the jumpers; smp_* input -1.883 ns

Setup repair with global-route parasitics ended at -2.242 ns after its 600
moves, and lane A's loop then lost 1.6 ns in the incremental route and the
antenna jumpers, as c16's did.

``scripts/check_clock.tcl`` on c17's global route at ss fails: clk's sinks
read 4.323 to 5.424 ns (1.102 ns of skew, insertion limit 4.00 ns), and 68
of the tree's nets or pins have no parasitics; pclk 1.767 to 1.955 ns.

Detailed route
--------------

c16's detailed route on 8 threads, on the guides of its zero-overflow
global route, by iteration:

.. code-block:: text

   iteration   0       1       2       3       4       5      6      7
   violations  65,671  41,399  39,705  16,077  8,520   5,617  4,080  3,097

   iteration   8       9       10      11      12
   violations  2,558   2,176   1,046   833     592

The route was still converging when the session ended, so no database was
written and no antenna repair, fill check, GDS or extraction ran on it.

After iteration 2, 25,423 of the 39,705 were shorts on met1, which carries
1,286 mm of the 4,075 mm of wire. c18's route, with less reserve on met1 and
met2 in global route, started from 84,812 violations after iteration 0 and
was stopped there to free its threads, so the lower reserve was not kept.

More of met1 kept back would take wire off the layer where the router
fails, so e14 routed c14's tree database again with met1 at 0.55 (met2
0.35, met3 and met4 0). It ended with 209 overflows after 50 rounds and
6.00 m of wire, so the hub has no spare tracks on the other layers to take
met1's share, and the met1 shorts point back to the hub's density (63.1%
after the tree in c17, against 55%).

Stepping B on c16's global route
--------------------------------

``eco/stepping_b.tcl`` on c16's global-route database (92faeaf) added 43
cells and moved none. The seven flops joined ``clk_leaf_144`` (three loads
before, 493.9 um from the loop filter registers). The sign-off's equiv and
frozen checks pass on it (``--only equiv,frozen,goals``, whose goals items
need figures of the whole run), and so do the chain check and the shift
simulation through every chain. The gain path of stage 9 reads -2.596 ns
with global-route parasitics, the count's own paths 5.846 ns.
