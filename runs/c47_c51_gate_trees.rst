c47 to c51: the gates' trees and the clock's routing layers
===========================================================

Run c41 had 2,763 copies of the clock gates (62,000 um2), each copy
driving at most 16 registers directly, and the hub held 73.7% of its rows
after the tree and its repair. From e5b9121 each gate drives a tree of its
own: clkbuf_8 leaves of at most 24 registers and 55 fF of estimated load,
clkbuf_16 mids of at most 85 fF above them, and a copy of the gate only
where its loads do not fit its own 35 fF. Run c47 is e5b9121 on 8 threads.
It was stopped in the global-route stage. Run c49 is the same
commit on 8 threads on a new machine, and it repeated every figure of c47
that was read (87,512 cells at synthesis, the loops -1.071 and -1.085 ns
placed, -1.397 and -1.189 ns after the tree, 1,378 overflows after the first
global route), so the two are one result.

.. code-block:: text

   clock gates: 223 (9 driving gates), copies added: 91, buffers under them: 1828
   clk sinks at the slow corner: 5.406 to 5.672 ns
   first route:  met1 76   met2 94   met3 703   met4 505
                 Total   1622302   670918   41.36%   6 / 10 / 1378

The clock's cells came to about 56,000 um2 against c41's 86,000, and the hub
held 69.3% of its rows after the tree and 70.8% after its repair. The loops
lost 0.18 and 0.10 ns against c41, since the tree is deeper under each gate.

Run c48 (c47 with leaves of one register passed up unbuffered, gates
ordered deepest first and the loops' leaves balanced against each other,
not committed) made 93 copies and 1,698 buffers and held the hub at 70.6%,
but its loops came out at -1.340 and -1.471 ns (TNS -583.5 ns). Most of
what the timing report shows as launch against capture skew in a loop is the
5% derate on a 5.5 ns insertion, which balancing can't remove, so c48 was
not kept.

The egress pocket
-----------------

The first route's overflow lies in 100 um bins east of the decision store
and along the south edge (x 1,100 to 1,500 um, y 0 to 200 um). The router's
congestion report names the egress FIFO's entries, its read multiplexer's
nets and the nets of the gates' buffers (``clk_gate_buffer_*_clk``) in every
cell there. Global placement slices the FIFO by bit, so each entry's 33
registers spread over 230 to 480 um by 100 to 460 um, and each of the 32
entry gates gets a tree of about 13 buffers over the same area. The pocket
(x 1,000 to 1,550 um, y 0 to 200 um) held 62,500 um2 of cells after global
placement and 76,700 um2 after the tree and its repair, 7,600 um2 of it the
gates' buffers, and its densest 100 um bin stood at 96%.

.. image:: c51_global_route.png

The picture is c51's global-route database (below), drawn by
``scripts/layout_png.py``: the egress in purple along the south edge east
of the decision store, lane A's cells (light red) above and around it.

Clock nets were routed on met3 and met4 alone, the two layers that carried
the overflow. On c49's tree database a first route alone, with nothing else
changed, gave:

.. list-table::
   :header-rows: 1

   * - clock nets on
     - met1
     - met2
     - met3
     - met4
     - total
   * - met3 and met4 (c49)
     - 76
     - 94
     - 703
     - 505
     - 1,378
   * - met2 to met4 (g2)
     - 68
     - 208
     - 740
     - 188
     - 1,204
   * - met1 to met4 (g3)
     - 103
     - 187
     - 243
     - 182
     - 715

A placement blockage at a 50% density limit over the whole pocket (x1, on
c49's scan database) halved the cell area there after global placement, but
the placer then raised its density everywhere from 0.70 to 0.78 (GPL-0302),
since the hub has no free area to spare, so it was not taken further.

From this commit the router takes clock nets on every signal layer
(``clock_route_layers``), while placement and the tree still estimate
clock wires on met3 and met4. Run c50 is c49's tree database through the
global-route stage with that setting, and run c51 the same with
``ROUTE_ALLOW_CONGESTION=1``, so that a routed database of the present
RTL exists whatever the stage's last route leaves.

Global-route stage
------------------

Both c49 and c51 ended their stage on a route of every net, because the
last incremental route left congestion (on 2,474 and 957 routing cells).
c49's, which allows no congestion, ran 100 rounds and stopped on GRT-0116
with more than five times the first route's overflow, most of it in the
egress pocket again and over the decision store's east edge:

.. code-block:: text

   c49 full route:  met1 1460   met2 1615   met3 2672   met4 2095
                    Total   1622311   744339   45.88%   26 / 34 / 7842
   [ERROR GRT-0116] Global routing finished with congestion.
   c51 full route:  met1 225   met2 427   met3 464   met4 334
                    Total   1622284   682840   42.09%   12 / 11 / 1450

The longer the router negotiates, the further it detours the pocket's
nets. c51's first route had 5 rounds, and its setup repair started from
-3.541 ns; c49's had 50 and started from -8.696 ns, and c50's, with clock
nets on every layer, from -12.691 ns, both on ``sb_data[15]``, whose read
multiplexer's nets took up to 0.74 pF where they need a few tens of fF
(g2's report, before any repair). On
c51's full route every path detours again: setup stood at -29.297 ns and
the loops at -5.388 and -7.387 ns with global-route parasitics, hold at
-1.084 ns at ff.

.. list-table::
   :header-rows: 1

   * - figure
     - c49 (e5b9121)
     - c50 (clock nets on every layer)
     - c51 (as c50, congestion allowed)
   * - first route
     - 1,378 overflows, 50 rounds
     - 715, 50 rounds
     - 1,040, 5 rounds
   * - first setup repair (ns)
     - -8.696 to -3.012
     - -12.691 to -6.981
     - -3.541 to -2.615
   * - hold endpoints after it
     - 528 (worst -2.123 ns)
     - 1,057
     - 387
   * - second setup repair (ns)
     - -5.631 to -2.878
     - -4.849 to -3.098
     - -3.020 to -2.665
   * - last incremental route
     - 2,474 cells congested
     - 2,951 cells congested
     - 957 cells congested
   * - full route
     - 7,842 overflows, GRT-0116
     - not ended when this was written
     - 1,450 overflows, allowed
   * - after the stage (ns)
     - not written
     - not written
     - setup -29.297, loops -5.388 and -7.387, hold -1.084 at ff

Clock nets on every layer relieve the overflow at a cost in timing. c50's
first repair started 4 ns further behind than c49's, and its first hold
repair found twice the endpoints, since the clock nets that take met1 and
met2 carry more resistance. 74a1e86 is kept for the overflow, and its
timing cost stands open with the rest of this stage.

c51's antenna repair put in 423 jumpers and 3,754 diodes on its global
route and left 89 nets over the ratio by the router's model.

Detailed route
--------------

c51's database went to the flow's detailed route on 12 threads. The
congested pocket and the 3,754 diodes gave the router far more to do than
any earlier route (c35: 86,428 after iteration 0, c24: 64,376), and it was
stopped in its third iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 168830.     (iteration 0, 32 min)
   [INFO DRT-0199]   Number of violations = 158043.     (iteration 1, 27 min)

Neither clock-layer setting makes the pocket routable. Its density has to
come down first.

What was not run
----------------

- c51's detailed route did not finish, so the antenna stage, the route
  ECO, the GDS, the sign-off and stepping B's ECO were not run on the
  present RTL, and no route of it was extracted.
- c50's full route had not ended when this record was written.
- The pocket's own causes were not changed: the FIFO sliced by bit under
  32 entry gates, and the lanes' cells in the pocket's lower 200 um
  (20,000 um2 of 76,700). Entry gates left out of synthesis would cost
  about 11,600 um2 of enable flops there against the 8,300 um2 of gates
  and buffers that they save, and a fence for the egress would push the
  lanes' cells into a hub that is already full, so neither was run.
