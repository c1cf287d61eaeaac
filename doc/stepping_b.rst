Stepping B
==========

Stepping B adds the gain drop of the phase loop. From symbol 48 of each pass,
both cancellation lanes replace their own gains KPX and KIX (KP and KI
raised by the lane's gain shift, held in ``kp_held`` and ``ki_held``) by
max(KPX - 2, 0) and max(KIX - 2, 0), as the reference model does when it runs
with stepping B
(Ercolano-SIC specification, section Stepping B option). Stepping A ships
without it, and its RTL, scripts and build stay as they are.

The change
----------

One 6-bit count in ``lane_engine`` serves both lanes, because they hold the
same symbol in every stage. It is cleared by ``pass_start``, counts the
symbols that leave stage 9 and stops at 48. The gains are used at two stages
that hold different symbols, so each stage gets its own flag:

* the shift of the sample by KP, ahead of the loop in stage 9, takes
  ``gain_drop_shift`` (the count equals 48), decoded from the count;
* the loop in stage 10 shifts the error back by KP and steps the integral by
  KI, and takes ``gain_drop_loop``, the same flag registered with its symbol.

.. list-table::
   :header-rows: 1

   * - signal
     - module
     - kind
     - meaning
   * - ``gain_count[5:0]``
     - ``lane_engine``
     - register, no reset
     - symbols of the pass past stage 9, stops at 48
   * - ``gain_drop_loop``
     - ``lane_engine``
     - register, no reset
     - the symbol in stage 10 takes the lowered gains
   * - ``gain_step``
     - ``cancel_lane`` (lane A)
     - output
     - a symbol leaves stage 9 and the count has not stopped
   * - ``kp_shift``, ``kp_loop``, ``ki_loop``
     - ``cancel_lane``
     - wires
     - the gains at stage 9 and stage 10

The count is stepped by ``gain_step`` rather than by a copy of lane A's
stage 9 valid bit, because synthesis names a register after the shallowest
wire it drives, and that register would lose the name it has in stepping A.
The equivalence check pairs registers by name, so every register of stepping
A keeps its name in stepping B. For the same reason synthesis merges no read
register into an inferred memory, because memory_map would rebuild it under
a numbered hidden name, and the numbers shift with stepping B's added logic.
Neither new register needs a reset, because ``pass_start`` clears the count
before the first symbol of every pass, as it does for the other pass
settings.

Build
-----

``eco/stepping_b.patch`` applies to a copy of ``rtl/`` in
``build/ercolano_b/src``, and ``design_b.json`` names that copy. The targets
come from ``eco/stepping_b.mk``:

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``stepping-b-rtl``
     - copies ``rtl/`` and applies the patch
   * - ``stepping-b-synth``
     - runs ``flow/synth.tcl`` on ``design_b.json`` into ``build/ercolano_b``
   * - ``stepping-b-eco``
     - runs ``eco/stepping_b.tcl`` on stepping A's ``final.odb``
   * - ``stepping-b-check-scan``
     - runs ``scripts/check_scan.tcl`` on the ECO's database and chain list
   * - ``stepping-b-scan-sim``
     - runs the scan shift simulation ``tests/scan/run.tcl`` on that database
   * - ``stepping-b-gds``
     - streams ``build/ercolano_b/final.def`` with ``flow/gds.py``
   * - ``stepping-b-views``
     - writes stepping B's hand-off views into ``build/ercolano_b/views``,
       with the same recipe as ``make views`` for stepping A
   * - ``signoff-b``
     - runs sign-off on ``signoff/ercolano_b.toml``, the chain check and the
       shift simulation

``STEPPING_B_START`` selects another start database and ``STEPPING_B_CHAINS``
its chain list. The start may be placed, global-routed or routed, and the
script goes as far as the start allows (see Routing below).

Layout ECO
----------

No tool derives a functional patch, so ``eco/stepping_b.tcl`` writes the gain
drop into stepping A's database by hand, as cells of ``sky130_fd_sc_hd``.
Stepping B's synthesized netlist serves only for the names of the seven new
registers. Stepping A's registers are found by their RTL names without the
suffix that synthesis appends for the kind of flop, because that suffix
changed when the clock gates of synthesis took over the enables (the held
gains were ``$_DFFE_PP_`` before and are ``$_DFF_P_`` behind a gate now).

We first copied stepping B's synthesized cones into the database instead.
The new synthesis maps the unchanged logic of the lanes differently, so few
gates could be reused, and the copy added 2,781 cells and still failed
equivalence on 440 registers. The hand patch replaces it.

New logic
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - ``gain_count[5:0]``
     - six ``sdfxtp_2``, named as in stepping B's netlist
   * - count logic
     - 23: the decode of 48 in both polarities (two ``nor2``, ``and4``,
       ``nand4``), a ``buf_8`` that takes the inverted flag to the stage 9
       gain cells, ``gain_step`` (``and2b``), the carry chain (five
       ``and2``), the sums (six ``xor2``) and the clear by ``pass_start``
       (six ``and2b``)
   * - ``gain_drop_loop``
     - ``sdfxtp_2`` and an inverter for its inverted flag
   * - gain cells
     - four for each of ``kp_shift``, ``kp_loop`` and ``ki_loop`` of each
       lane
   * - scan hold
     - one ``dlygate4sd3_1`` ahead of each scan input on a new link that
       misses hold by the flow's margin (seven on run c9)

With k a held gain and keep the inverted drop flag of its stage, the gain
cells compute max(k - 2, 0) as follows:

* bit 0: k0 & (k1 | k2 | keep), one ``o31a``;
* bit 1: k1 ? keep : (k2 & !keep), a ``nor2b`` and a ``mux2``;
* bit 2: k2 & (k1 | keep), one ``o21a``.

Every held bit is then one cell from its output, except k2 on bit 1. Both
lanes take the same flags, but each lane holds its own gains, raised by its
gain shift, so each lane has its own gain cells.

Moving the gain loads
~~~~~~~~~~~~~~~~~~~~~

Each lane's six held bits feed its loop through trees of repair buffers.
The script takes every load of a held gain and names its use from the
registers that the load reaches:

.. list-table::
   :header-rows: 1

   * - use
     - registers reached
     - new net
   * - stage 9 shift
     - ``u_loop.multiples_p``, ``multiples_w``, ``top_*``, ``p_diff_neg``
       and the lane's ``copy_*_n10`` (the stage 10 operands, which synthesis
       names after the loop's wires or the lane's registers)
     - ``u_lanes.u_lane_a.kp_shift`` (and ``u_lane_b``)
   * - stage 10 loop
     - ``u_loop.phase_error_kp`` (the error's KP, held for the next cycle)
     - ``u_lanes.u_lane_a.kp_loop`` (and ``u_lane_b``)
   * - integral
     - ``u_loop.phase_integ``
     - ``u_lanes.u_lane_a.ki_loop`` (and ``u_lane_b``)

* A load that reaches one use moves to that use's net. For a buffer its
  input moves, so the repair trees stay as they are.
* A load that reaches two uses keeps the net of the use with more registers.
  A buffer of that kind stays on that net, and its loads of the other use go
  to the other net directly. A gate of that kind is cloned for the other use.
* The scan inputs on the held gains stay. A register of any other name below
  a held gain stops the script.

On stepping A's database of run c6, 24 buffer inputs and 3 gate pins moved,
and three gates were cloned. They are the inverters ``_064325_``, ``_064339_`` and
``_064319_``, one for each KP bit, which fed both the shift and the loop. Each
keeps the shift and its clone (``_064325__loop`` and so on) takes the loop.
On run c8's database (the reworked loop at 0526174), 6 buffer inputs and 5
gate pins moved and no gate was cloned, with 42 cells added.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

* The gain cells start beside their held gain registers, so those small
  flops drive short wires and the gain cells drive the old buffer trees. A
  clone starts on its original.
* The seven new flops load on every cycle, so they need a leaf of ``clk``
  with no clock gate above it, while the loop filter registers themselves
  sit behind the lanes' loop and pipeline gates. The script takes the free
  leaf whose driver is nearest the mean clock pin of the loop filter
  registers of both lanes (``phase_error_kp``, ``phase_integ`` and
  ``integ_shift``), puts all seven flops on it, and starts them and the
  count logic at the centre of its loads. It then counts the new flops'
  clock pins on that leaf and stops unless all seven are there.
* The count's inverted flag then travels a few hundred microns to the
  stage 9 gain cells, so it leaves the decode through a ``buf_8``.
* The new cells are legalized with every old cell locked, and the script
  stops if more than 200 cells are added or moved.
* A new flop goes into a core chain after its nearest chain flop, never last
  and never beside the first stage of a crossing, and takes that flop's scan
  enable. The chain list is written to
  ``build/ercolano_b/reports/5_scan_chains.txt``.
* A new link joins flops on leaves of different latency with a few microns
  of wire. Every scan input on a new link whose hold slack at ff is below
  the flow's hold margin (0.10 ns) gets a delay cell, for up to three
  rounds.

Routing
~~~~~~~

The fill comes out first. On a start with a global route the script opens
an incremental global route before any change, and at the end the touched
nets lose their wires and get new guides, so the rest of the route stays.
On a routed start ``detailed_route`` then routes the nets without wires
(the router keeps the routed nets in its first iterations), followed by the
antenna rounds of stage 11. The fill goes back in every case. A
global-routed start therefore stops after its new guides, and a placed
start is written as placed. ``ROUTE_ALLOW_CONGESTION`` and
``ROUTE_END_ITERATION`` act as in stages 10 and 11.

The script times the new paths on placement parasitics, before and after
the change. After an incremental pass the global router holds only the
nets that it rerouted, and its parasitics then leave every other net
without wire (on run c9 the clock latencies fell from 6.8 to 8.8 ns to
1.8 to 5.1 ns).

What was run
------------

On run c9's global route
~~~~~~~~~~~~~~~~~~~~~~~~

Run c9 is the newest stepping A database with a clock tree: p26's placement
(ab6d658, with the clock gates of synthesis), 2bafc7f's tree and a global
route, but no detailed route. The ECO ran on a copy of its
``10_route_global.odb`` and chain list, with 3 threads, in about four and a
half minutes:

.. code-block:: text

   make stepping-b-eco NUM_THREADS=3 STEPPING_B_START=COPY/10_route_global.odb \
       STEPPING_B_CHAINS=COPY/reports/5_scan_chains.txt

Stepping B's synthesis of the patched RTL had 203 clock gates, as stepping
A's has.

.. list-table::
   :header-rows: 1

   * - step or check
     - result
   * - cells added, removed, resized, moved
     - 50, 0, 0, 0: 43 of the gain drop and 7 delay cells (66 nets touched)
   * - gain loads moved
     - 9 buffer inputs and 8 gate pins, no gate cloned
   * - clock leaf
     - ``clknet_leaf_89_clk_root_regs`` (``clkbuf_leaf_89_clk_root_regs``),
       28.2 um from the loop filter registers, 9 loads before and 16 after,
       all seven new flops on it, the farthest 75.9 um from the centre of its
       loads
   * - scan chains
     - all seven flops in chain 6 (1,098 to 1,105 flops);
       ``scripts/check_scan.tcl`` PASS on 8,880 scan flops, core chains
       1,098 to 1,105 (ratio 1.006)
   * - ``make stepping-b-scan-sim``
     - SCAN SHIFT PASS, 1,137 bits through every chain
   * - routing
     - incremental global route of the touched nets; no detailed route,
       since c9 has none
   * - sign-off ``equiv`` and ``frozen`` against stepping B's synthesized
       netlist and the c9 start
     - both PASS (``equiv`` 6 of 6 items in 51 s; ``frozen`` 7 of 7 items,
       the placement of every stepping A cell included, ``cells_added`` 50,
       ``cells_moved`` 0); the goal ``eco_cells`` is 50 against at most 200
   * - the same ``equiv`` with ``eco_b_kp_shift_2`` on the stage 10 flag
     - FAIL, 588 of 8,880 registers differ, as it should
   * - sign-off ``rtl`` against the patched RTL
     - FAIL (open on its pending row), 440 of 9,117 registers differ, and
       146 registers of the phase loops' selects have no partner
   * - sign-off ``rtl`` on c9 itself, against ``rtl/``
     - FAIL in the same way, 440 of 9,110 registers and the same 146
       registers, so the seven new registers are proved and the failure is
       stepping A's
   * - ``make stepping-b-views`` with ``VIEW_ESTIMATE=1``
     - all views written, the LEF's notch empty; parasitics from the global
       route, so the views serve only as a trial of the script

The timing below comes from placement parasitics in the same session, with
setup at ss and hold at ff, and the whole design's setup in the functional
mode.

.. list-table::
   :header-rows: 1

   * - paths
     - setup before (ns)
     - setup after (ns)
     - hold after (ns)
   * - from the held gains
     - -0.716
     -
     - 0.107 (before)
   * - through the stage 9 gain cells, the count included
     -
     - -2.294
     - 0.373
   * - through the stage 10 gain cells
     -
     - 1.432
     - 0.198
   * - into the new flops
     -
     - 5.649
     - 0.390
   * - scan links at the new flops
     -
     - 8.417
     - 0.250
   * - whole design, worst
     - -1.011
     - -2.294
     - -0.327 before and after
   * - whole design, total
     - -292.6
     - -486.8
     -

The RTL decodes ``gain_drop_shift`` from the count in the cycle in which
stage 9 shifts by it, so a path from a count flop through the decode and a
gain cell joins the held gain's own path into the stage 10 operands, which
already misses by 0.72 ns on c9. With the count on its leaf beside the loop
filters, the decode drives a wire of a few hundred microns to the stage 9
gain cells. We tried the following on the same start:

.. list-table::
   :header-rows: 1

   * - variant
     - stage 9 setup (ns)
     - gain drop cells
     - delay cells
   * - ``nand4_4`` driving the wire, ``sdfxtp_1`` count
     - -2.891
     - 42
     - none yet (one link at -0.007 ns)
   * - ``nand4_2`` and ``buf_8``, ``sdfxtp_1`` count
     - -2.427
     - 43
     - 3
   * - the same with bit 0 as an ``a21o`` after a held ``o21a`` (not kept)
     - -2.414
     - 46
     - 3
   * - ``nand4_2`` and ``buf_8``, ``sdfxtp_2`` count (kept)
     - -2.294
     - 43
     - 7

The larger count flops are faster from clock to Q, so four more scan links
took a delay cell.

On run c40's tree database
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run c40 is 4048d46, the first RTL in which each lane holds its own gains,
laid out to the tree and its repair. The ECO ran on its
``9_cts_repair.odb`` (placed, no global route) with 4 threads, and stepping
B's own sign-off checks then ran on the result:

.. code-block:: text

   make stepping-b-eco NUM_THREADS=4 STEPPING_B_START=build/ercolano/9_cts_repair.odb \
       STEPPING_B_CHAINS=build/ercolano/reports/5_scan_chains.txt
   signoff run signoff/ercolano_b.toml --only equiv,frozen,rtl,crossings,size \
       -D start=build/ercolano/9_cts_repair.odb

.. list-table::
   :header-rows: 1

   * - step or check
     - result
   * - cells added, removed, resized, moved
     - 58, 0, 0, 0: 55 of the gain drop (twelve gain cells a lane) and 3
       delay cells (85 nets touched)
   * - gain loads moved
     - 10 buffer inputs and 24 gate pins, no gate cloned
   * - clock leaf and chains
     - ``clk_leaf_104_clk``, 315.5 um from the loop filter registers, 14
       loads before and 21 after; the count in chain 4, ``gain_drop_loop``
       in chain 5
   * - timing, placement parasitics
     - stage 9 gain -2.866 ns, stage 10 gains +1.515 ns, whole design
       -3.409 ns (TNS -744.9 ns against -460.4 ns before)
   * - equiv, frozen, rtl, crossings, size
     - pass; equiv finds no register without a partner, since synthesis no
       longer merges read registers into memories (ddaaf9c)

With one set of gain cells for both lanes, as the script stood before,
the equivalence check failed on 321 registers of lane B's stage 10
operands, which took lane A's gains.

On run c8's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No clock-gated database of stepping A has a detailed route yet, so the
routing part of the script was tried on run c8's final database (0526174,
before the clock gates of synthesis, routed with the detailed router
stopped after its first iteration), with the switches of c8's routing
stages and 3 threads:

.. code-block:: text

   ROUTE_END_ITERATION=0 ROUTE_ALLOW_CONGESTION=1 ECO_START_DB=C8/final.odb \
       ECO_CHAINS=C8/reports/5_scan_chains.txt BUILD_DIR=TRIAL KIT_VIEWS=TRIAL/kit \
       NUM_THREADS=3 CORR_LANES=2 openroad -exit -no_init eco/stepping_b.tcl

It took about 35 minutes, 20 of them in the router's pin access.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - cells added, moved
     - 46 (43 of the gain drop, 3 delay cells), none moved
   * - clock leaf and chains
     - ``clknet_leaf_237_clk_root_regs``, 32.4 um from the loop filter
       registers, all seven flops on it and in chain 5
   * - incremental global route
     - 19 touched nets lost their wires, and the global route finished with
       congestion (GRT-0115, allowed by the switch)
   * - detailed route, one iteration
     - pin access on 4,349 pins; 120,910 router markers at the end, against
       138,088 after the start's own first iteration, because the pass
       reworks the unfinished route of the whole block; every new or touched
       net with a load routed
   * - antenna nets
     - 150, with no antenna round under the switch (c8's sign-off found 147)

Two gain cells (bit 0 of ``kp_shift`` and of ``kp_loop``) had no load on
that database and stayed unrouted. The script now removes such cells, and
its rerun on c9 removed none. Equivalence was not judged there, because
c8's netlist predates the clock gates of stepping B's synthesis.

Earlier runs, before the clock gates of synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until then the script put the count beside the stage 9 gain cells and each
new flop on the leaf of its nearest free flop. The ECO ran first on
``build/p10/9_cts_repair.odb``, which has stepping A's final floorplan and
clock tree but no routing, with 4 threads. It takes about a minute.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - stepping B bench, 12 runs on the patched RTL
     - BENCH PASS on all 12
   * - stepping A bench, 12 runs on ``rtl/``
     - BENCH PASS on all 12
   * - stepping B bench of basic and offset on ``rtl/``
     - BENCH FAIL on both, 8 beat errors each, from beat 1 and beat 0
   * - ECO on ``9_cts_repair.odb``
     - 45 cells added, 0 removed, 0 resized, 0 moved
   * - ``scripts/check_scan.tcl`` on the result
     - PASS, 8,860 scan flops, core chains of 1,095 to 1,102 flops
   * - ``tests/scan/run.tcl`` on the result
     - SCAN SHIFT PASS, 1,134 bits through every chain
   * - sign-off ``equiv`` and ``frozen`` against ``build/ercolano_b/synth.v``
       and that start
     - both PASS, 8,860 of 8,860 registers and 69 outputs proved equal,
       ``cells_added`` 45, ``cells_moved`` 0, under 90 s for ``equiv``
   * - the same ``equiv`` with one stage 9 gain cell on the stage 10 flag
     - FAIL, 264 registers differ, as it should

.. list-table:: Cone copy against hand patch, on the same start
   :header-rows: 1

   * - figure
     - cone copy
     - hand patch
   * - cells added
     - 2,781
     - 45
   * - cells removed
     - 923
     - 0
   * - ``equiv``
     - FAIL, 440 registers
     - PASS

The timing below comes from placement parasitics, setup at ss and hold at
ff, before and after the ECO on the same start.

.. list-table::
   :header-rows: 1

   * - paths
     - setup before (ns)
     - setup after (ns)
     - hold after (ns)
   * - from ``kp_held``
     - -3.110
     - -4.331
     - 0.237
   * - from ``ki_held``
     - -3.339
     - -3.829
     - 0.115
   * - through the stage 9 gain cells, the count included
     -
     - -4.348
     - 0.690
   * - through the stage 10 gain cells
     -
     - -3.829
     - 0.606
   * - into the new flops
     -
     - 5.994
     - 0.380
   * - scan links at the new flops
     -
     - 9.346
     - 0.158
   * - whole design, worst
     - -5.351
     - -5.351
     - -0.063
   * - whole design, total
     - -1,868.8
     - -2,066.7
     -

No new path misses hold, so no hold repair was added. The design's worst
hold endpoint (-0.063 ns) is the same before and after.

On stepping A's routed database of run c6
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO then ran on run c6's final database (``build/p12/final.odb``, routed
with the detailed router stopped after its first iteration), with the same
switches as that run's routing stages and 6 threads:

.. code-block:: text

   ROUTE_END_ITERATION=0 ROUTE_ALLOW_CONGESTION=1 make stepping-b-eco NUM_THREADS=6 \
       STEPPING_B_START=build/p12/final.odb STEPPING_B_CHAINS=build/p12/reports/5_scan_chains.txt
   ROUTE_END_ITERATION=0 ROUTE_ALLOW_CONGESTION=1 make signoff-b NUM_THREADS=6 \
       STEPPING_B_START=build/p12/final.odb STEPPING_B_CHAINS=build/p12/reports/5_scan_chains.txt

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - cells added, removed, resized, moved
     - 45, 0, 0, 0 (69 nets touched)
   * - gain loads moved
     - 24 buffer inputs and 15 gate pins, 3 inverters cloned
   * - router markers after the ECO's routing pass
     - 20,711 (28,798 in the start; the pass reruns the first iteration over
       the whole block)
   * - antenna nets
     - 159 (152 in the start)
   * - sign-off ``frozen`` and ``equiv``
     - both PASS
   * - sign-off ``lock``, ``design``, ``bench``, ``size``, ``structure``,
       ``crossings``, ``gatesim``, ``coverage``, ``mutants``, ``power``,
       ``ir`` and the other layout and constraint checks
     - PASS
   * - sign-off ``slack``
     - FAIL: setup -19.26 ns at ss from ``kp_held[1]`` through the gain cells;
       hold -0.75 ns at ss on the new scan link into ``gain_count[0]``
   * - sign-off ``electrical``
     - FAIL: the new nets carry up to 866 fF and 21.5 ns of slew at ss
   * - sign-off ``rtl``, ``routing``, ``antenna``, ``clocks``, ``drc``,
       ``lvs``
     - FAIL as on stepping A (``rtl`` on the same 42 registers, ``drc`` and
       ``lvs`` from the unfinished route)
   * - sign-off ``goals`` (at most 200 cells added or moved)
     - PASS
   * - sign-off verdict
     - SIGNOFF FAIL, 22 checks passed, in 57 minutes; ``record`` has no row
       for stepping B yet
   * - ``scripts/check_scan.tcl`` on the result
     - every chain rule passes (8,860 flops, core chains of 1,095 to 1,103)
       but the scan_out gate, which the stitching stage added after run c6

The new cells sit within about 30 um of each other (``gain_sum[4]`` joins an
``xor2`` and an ``and2b`` 30 um apart), yet that net carries 690 fF, so the
congested first-iteration route gave the new nets long detours. The ECO's
timing is therefore read only once stepping A routes clean.

Open points
-----------

* On c9 the stage 9 paths through the count lose 1.6 ns against the held
  gains' own paths (placement parasitics), and the design's worst setup
  falls from -1.011 to -2.294 ns, its total from -292.6 to -486.8 ns.
  The flag is decoded from the count in the cycle that uses it, as the
  patched RTL has it. Closing these paths needs stepping A's stage 10
  operand paths to close with that much to spare, or a patch that decodes
  the flag a symbol early into a register, which the bench and the proofs
  would have to cover again.
* The detailed-route part of the script has run only on c8's unfinished
  route, which predates the clock gates (run c9's detailed route did not
  finish). On the first routed clock-gated database it runs with
  ``make stepping-b-eco`` and ``STEPPING_B_START`` on that database's
  ``final.odb``, and the ECO is then signed off with ``make signoff-b``.
* In a trial on c9 that changed nothing, the incremental global router's
  report showed no usage on any layer after it had read the route from the
  database. It is therefore not shown that the ECO's new guides see the
  congestion around them, and the detailed router may have to resolve it.
* Only two scan links missed hold (-0.007 ns). The other five delay cells
  sit on links with 0.030 to 0.094 ns of hold slack, below the flow's
  0.10 ns margin.
* Stepping B's views have been built only as a trial, on parasitics
  estimated from c9's global route.
* The ``rtl`` check fails on c9 for stepping A and stepping B alike, on
  registers of the phase loops that c9's synthesis names differently from
  the RTL. The pending row of stepping B still gives run c6's reason.
