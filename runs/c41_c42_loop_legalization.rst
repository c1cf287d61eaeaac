c41 and c42: the loops' legalization after repair
=================================================

Run c41 is the committed flow at 129b8ec (the RTL with lane B's integral
rule, global placement density 0.70) on 6 threads, to the end of the
global-route stage. Its loops came out of the tree at -1.218 and -1.092 ns,
the best pair since the second search, but the hub still held 73.7% after
the tree, and the stage's last full route stopped on GRT-0116:

.. code-block:: text

   first route:  Total   1614588   699313   43.31%   12 / 13 / 1834
   [INFO GRT-0303] Global routing runtime = 00:15:03
   full route:   met1 1568   met2 2172   met3 2560   met4 1831
                 Total   1614616   791401   49.01%   28 / 26 / 8131
   [ERROR GRT-0116] Global routing finished with congestion.

Between the two routes the stage's setup repairs ended at -3.884 and
-4.428 ns, on the soft-bit outputs (``sb_data[15]``, ``sb_tag[0]``) with
global-route parasitics.

Placed, the loops of c40 and c41 differ by up to 2.3 ns on nearly the same
netlist. We replayed stage 7 on both runs' resized databases and read the
loops after each step (slack in ns at ss, functional mode, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - step of stage 7
     - c40 lane A
     - c40 lane B
     - c41 lane A
     - c41 lane B
   * - first legalization
     - -1.258
     - -1.609
     - -1.503
     - -1.613
   * - setup repair
     - -0.280
     - -0.137
     - -0.791
     - -0.786
   * - second legalization
     - -1.119
     - -3.486
     - -1.154
     - -1.144

The legalizer changed no master, so the loss is the moves alone. The setup
repair grows the loops' cells by about 12% (lane A's loop 71,650 um2 before
stage 6 and 80,226 um2 after stage 7 in c41), and the loops sit at the
placement density, so the legalizer has to push the grown cells apart. A
further repair and legalization made it worse each time. On c40, lane B
went from -0.111 ns repaired to -9.148 ns at the third legalization, with
the loops' cells moved 6.5 um on average and 3,456 of them more than 10 um
(largest 182.6 um). On c41 the second legalization moved them 0.62 um on
average (279 over 10 um). Without the loops' one-site padding there it
moved them 0.23 um (25 over 10 um) and left lane B at -0.914 ns instead of
-1.144, which is not enough to drop a padding that the detailed router
needs.

c42 tried to give the grown cells their room in global placement. On a copy
of c41's build, the flow repaired design rules and setup on the loops' boxed
start, before the second, routability-driven placement, so that the placer
spread the cells at their repaired sizes (working copy of 129b8ec, not
committed). That repair inserted 4,881 buffers and resized 4,800 cells, the
placer raised its density from 0.70 to 0.80 (GPL-0302), and stage 7 still resized
3,017 cells. Its repair reached -0.348 ns, and its second legalization left
the loops at -3.234 and -2.910 ns, so the run was stopped at the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - c40 (4048d46)
     - c41 (129b8ec)
     - c42
   * - loops, placed (ns)
     - -1.089 and -3.410
     - -1.071 and -1.085
     - -3.234 and -2.910
   * - loops after the tree (ns)
     - -1.121 and -3.409
     - -1.218 and -1.092
     - not run
   * - TNS after the tree (ns)
     - -460.4
     - -566.5
     - not run
   * - hold at ff after the tree (ns)
     - -0.100
     - -0.085
     - not run
   * - hub after the tree and its repair
     - 73.8%
     - 73.7%
     - not run
   * - global route
     - stopped
     - 1,834 overflows after the first route, 8,131 after the full route
     - not run

After c41's tree, each loop's own registers arrive over a spread of 0.19 ns
(lane A, 4.167 to 4.359 ns) and 0.48 ns (lane B, 3.847 to 4.331 ns) at ss,
and the same after the tree stage alone (3.840 to 4.336 ns in lane B). Lane
B's four earliest registers hang on copies of lane A's loop gate that the
flow made for bank gates (``u_cell_copy27_for_*``), which the balancing
does not reach, and the rest arrive after 4.12 ns.
Lane B's worst path launches from a leaf behind two balancing cells of its
own and captures on another leaf, so 1.3 ns of the launch clock and 1.1 ns
of the capture clock are not shared, and the path pays their difference and
their variation. Balancing each loop's leaves to each other, above the loop
branch rather than below it, is the next change to the tree.

The loops need room to grow where they sit, which the hub at 60% after
global placement does not give. Not run: detailed routing and sign-off.
