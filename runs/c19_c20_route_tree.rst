Detailed route of c17 (c19), the route ECO stage and a shorter trunk (c20)
==========================================================================

c19 takes c17, the committed flow from a clean checkout up to the
global-route stage, on through ``make signoff`` at a7fe1b7 (stages 1 to 10
of c17 at cbfbc8b, whose flow scripts and settings a7fe1b7 does not change).
Detailed routing ran on 11 threads. c20 rebuilds the tree of c17's placed
database with a shorter trunk, fixed tree cells and a second balancing pass
on a global route, on 4 threads.

Detailed route (c19)
--------------------

The router's violations fell faster than on c16 (c14's tree database):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 6
     - 9
     - 12
     - 13
     - 16
   * - c16
     - 65,671
     - 16,077
     - 4,080
     - 2,176
     - 592
     - 473
     - stopped
   * - c19
     - 63,943
     - 15,101
     - 3,447
     - 1,447
     - 281
     - 201
     - 90

After iteration 16 the count went 90, 59, 56, 52, 52, 15 (iteration 22),
then 12 from iteration 27, 11 from iteration 32 and 9 from iteration 42 on,
and iteration 46 was still running when the session ended and the run with
it. The router had then run about 5 hours, and the stage writes its database only after the
antenna rounds, each of which runs the router's schedule again, so nothing
of the route was kept. The stage now also writes ``11_route_main.odb``
right after the first route.

The last iterations run on few workers: iteration 15 took 15 minutes 30
seconds with 20 minutes 48 seconds of processor time on 11 threads, and
from iteration 23 on they took between 9 seconds and 7 minutes each, and
the stubborn-tile iterations from 43 on more than 15 minutes. After
iteration 5 the violations were shorts and spacing on met1 (2,655 and
1,039 of 4,455), after iteration 15 still mostly met1 (82 shorts and 38
spacing of 138), and the last 11 to 15 as well (12 shorts, 2 spacing on
met1 and 1 spacing on met2 of 15 after iteration 26). Their places are
not known, since the router writes its report at the end.

Extraction drops the router's patches
-------------------------------------

``flow/12_finish.tcl`` writes the final database before any extraction,
because extraction was believed to drop the router's patches. A query on
c8's final database (p18) wrote the DEF before and after
``extract_parasitics`` in one session:

.. code-block:: text

   patch rects before 12971 after 0

So a repair stage on the routed database must not extract in the session
that writes its database. The route ECO stage below therefore extracts
each corner in a session of its own and its repair session reads the SPEF
files.

Route ECO stage
---------------

The route ECO stage, drafted but not yet in the flow or the repository,
repairs slew, capacitance, setup and hold on the routed database with the
extracted parasitics, then routes the changed nets again within an
incremental global route. A trial
of the stage's mechanics on c8's routed database (p18, whose route stopped
after its first iteration) stopped at the first setup move:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer4405/X' and net 'net4405' at grid (810750, 700350): found route to 1 pins, expected 4

The design rule pass found nothing to repair, since with wire load models
it sees no wire. The stage needs a database whose detailed route is
complete and whose guides match its nets, which c19 is to give.

A shorter trunk, fixed tree cells and balancing on a global route (c20)
-----------------------------------------------------------------------

On c17's global route the latest sink (an egress register at 5.424 ns)
sat behind two chain cells that legalization had pulled 200 um apart
(a clkbuf_2 then drove 200 um at 0.52 ns of slew), and each trunk stage of
clkbuf_16 over 1,200 um took about 0.35 ns with a slew under 0.18 ns. In
c17's tree database 1,842 chain cells stood within 7.1 um of their loads on
average, but after the repairs' legalization 12 chains' nets were longer
than 50 um. c20 changed three things on c17's placed database
(``7_place_detail``):

* The trunk stages stand 1,600 um apart, so each chain has three buffers
  instead of four over the 3.1 mm run.
* The tree's cells are FIRM after the tree stage, so that the repairs'
  legalization leaves them in place.
* A second balancing pass (``rebalance_clock``, the trimming pass of e13)
  runs on a global route of the repaired placement, before the global-route
  stage routes afresh.

The first two placed the tree earlier and tighter:

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics, ss
     - c17
     - c20
   * - first balancing target (latest sink)
     - 4.338 ns
     - 4.128 ns
   * - clk sinks after the tree stage
     - 4.154 to 4.485 ns
     - 3.943 to 4.253 ns
   * - chain cells
     - 1,842
     - 1,744

The second balancing pass did not survive the global-route stage. Its own
route read 4.060 to 4.779 ns (latest without chains 4.491 ns), took 44
chain cells out and put 606 in, but the global-route stage's new route read:

.. code-block:: text

   every sink                                                   8793    4.213    4.465    5.312
   skew (limit 0.30)                                                                      1.099
   insertion (limit 4.00)                                                                 5.312

against 4.323 to 5.424 ns (1.102 ns of skew) on c17. The latest sink is
again an egress register, now behind one of the pass's new chain cells:
the branch net above it (``clk_branch_7``, 10 loads within 431 x 303 um)
has a slew of 0.708 ns, and its guides run 925 um on met1 and 1,173 um on
met2 up to y = 573 um and x = 1,070 um. The trunk net ``clk_trunk_3_clk``
(3 loads within 309 x 533 um) runs 1.6 mm on met3 and met4 around the SW
quadrant's macros, by the west and south edges of the die. The tree's nets
are routed like signal nets, and two global routes of nearly the same
placement give their wires different detours, so a balance sized on one
route does not hold on the next. The tree's skew at global route is set by
the detours of its own nets.

The loops read worse than on c17 after the global-route stage (lane A
-5.869 ns against -3.812 ns, lane B -2.566 against -2.583 ns, TNS -2,208
against -1,698 ns), again with lane A's product-tree nets detoured (9 nets
more than 1,000 um outside their pins' box, 7 on c17). Global route ended
without overflow (5.46 m of wire).

Two earlier attempts of c20 ran the second pass inside the global-route
stage and stopped on ``[ERROR EST-0104] inconsistent parasitics state`` at
the stage's first repair, once after an incremental route of the chains'
nets and once after a second full route, since legalization had moved
routed cells. A third ran it in the tree-repair stage before legalization,
and its global route of the unlegalized repairs ended with
``[ERROR GRT-0116] Global routing finished with congestion``. None of c20's
changes is in the flow.
