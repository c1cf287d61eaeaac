c43 to c46: the far margins and the placer's divergence
=======================================================

Runs f1 and f2 had moved both slot buffers against the die's far edges, to
give the hub's side of each macro quadrant the spare room, and both had
left the loops slower. c43 tried it again on the present RTL (working copy
of 5fb9b8e, not committed, 7 threads): the NW block stacked down from the
north edge and the SE block in from the east edge, 40 um from the die edge,
with 60 um for the column gap and the middle channel, so that the NW
quadrant's south margin and the SE quadrant's west margin grew to 84.7 and
84.6 um. The floorplan check passed.

Both global placements of stage 5 diverged and fell back to an earlier
iteration that was not spread:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  443 overflow: 0.166 HPWL: 3284520817
   ...
   [WARNING GPL-0999] Revert to iter:  570 overflow: 0.250 HPWL: 2983091989

The legalizer then had to spread a quarter of the cell area, and after the
setup repair of stage 7 (-0.665 ns) the second legalization left the loops
at -2.692 and -8.410 ns. After the tree they stood at -2.388 and -4.786 ns,
and lane A's loop registers arrived over 0.54 ns. The hub held 70.1% of its
rows after the tree (73.7% in c41), but the first global route left 15,023
overflows after 35 minutes (met1 3,602, met2 4,970, met3 3,647, met4 2,804),
against c41's 1,834, and the run was stopped. f2's log holds the same two
reverts (overflow 0.247 and 0.250), so the divergence, not the margins'
width as such, explains f1 and f2 as well.

c44 padded the loops' cells for the second global placement, which the
placer does not read (its cell area stayed 746,809 um2), and kept one more
free site at the first legalization for the repair's growth. On the same
diverged placement its loops came out at -5.833 and -4.364 ns, and -2.858
and -3.230 ns after the tree, where the hub held 70.1% again and the first
global route left 34,387 overflows after 52 minutes. The worst
path of lane A ends in six unit-size gates in a row, each driving about
40 fF of wire at 0.8 to 1.3 ns.

We then placed stage 5 alone on c43's scan database, on 4 threads, to find
what makes the placer diverge:

.. list-table::
   :header-rows: 1

   * - trial
     - change against c43
     - first placement
     - second placement
   * - gv1
     - density 0.74
     - reverted (0.168)
     - reverted (0.167)
   * - gv2
     - ``-max_phi_coef 1.02``
     - reverted (0.250)
     - not read
   * - gv3
     - NW block against the far edge alone
     - reverted (0.244)
     - reverted (0.250)
   * - gv4
     - SE block against the far edge alone
     - reverted (0.249)
     - reverted (0.249)
   * - gv5
     - c41's macro positions with 60 um gaps and channels
     - converged
     - converged
   * - gv6
     - far edges with c41's 90 um gaps and 80 um channels
     - reverted (0.247)
     - reverted (0.247)
   * - gv7
     - ``-disable_revert_if_diverge``
     - stopped (GPL-0307)
     - not run
   * - gv8
     - ``-init_density_penalty 0.00004``
     - reverted (0.169)
     - reverted (0.249)
   * - gv9
     - each hub-side margin blocked beyond 20 um from the hub
     - converged
     - converged
   * - gv10
     - as gv9 for the first placement only
     - converged
     - reverted (0.246)

The placer diverges whenever a hub-side margin offers more than about 20 um
of rows next to the hub, on either quadrant, whatever its density target or
penalty. c45 (7 threads) took gv9's placement through stage 7. Both
placements converged and the loops came out at -1.027 and -2.135 ns, TNS
-317.6 ns in the functional mode, but the hub held 66.0% after detailed
placement against c41's 65.2%, and 74.0% after the tree and its repair
against 73.7%, because the legalizer puts few cells into rows that global
placement left empty. Its loops stood at -0.826 and -1.634 ns after the
tree, TNS -397.6 ns (c41: -1.218 and -1.092 ns, -566.5 ns), and its first
global route left 2,298 overflows in 15 minutes (met1 364, met2 621, met3
735, met4 578) against c41's 1,834. c46 was c45 with c44's extra free
site at the first legalization, and its loops came out at -1.893 and
-3.388 ns, so that site does not help either.

.. list-table::
   :header-rows: 1

   * - figure
     - c41 (129b8ec)
     - c43
     - c44
     - c45
     - c46
   * - global placement
     - converged
     - reverted twice
     - reverted twice
     - converged
     - converged
   * - loops after setup repair (stage 7, ns)
     - -0.791 and -0.786 (replay)
     - WNS -0.665
     - WNS -0.699
     - WNS -0.294
     - WNS -0.650
   * - loops placed (ns)
     - -1.071 and -1.085
     - -2.692 and -8.410
     - -5.833 and -4.364
     - -1.027 and -2.135
     - -1.893 and -3.388
   * - hub after detailed placement
     - 65.2%
     - not read
     - not read
     - 66.0%
     - not read
   * - hub after the tree and its repair
     - 73.7%
     - 70.1%
     - 70.1%
     - 74.0%
     - not run
   * - first global route
     - 1,834 overflows
     - 15,023 overflows
     - 34,387 overflows
     - 2,298 overflows
     - not run

Two other levers on the hub were read on c41's databases. With buf_16 and
buf_12 withheld from stage 6 (t44, c41's scan database, 4 threads),
repair_design inserted the same area (+1.2%), and setup repair ended at
-0.629 ns for +0.7% of area against c41's -1.062 ns for +0.5%, so the
large repair buffers are not where the area goes. c41's tree holds 2,763
clock gates of 22.5 um2 (223 from synthesis, 1,992 copies cut by load and
548 copies of lane gates for bank gates), 62,000 um2 in all, for 10,352
sinks. A bank's registers are spread, so a copy drives about four of them
within its 35 fF. One gate a bank with clock buffers under it would save
an estimated 15,000 to 30,000 um2, at one or two more levels of tree.

None of these changes was kept. The far margins give the hub room only if
global placement may use it, and then the placer diverges. From this run on,
``scripts/check_logs.tcl`` fails a stage log that holds GPL-0323 or
GPL-0999, as it fails GPL-0302: it fails on c43's log (three lines) and
passes on c41's. Not run: the tree of c46, global route of c46, the rest of
the global-route stage of c43 to c45, detailed routing and sign-off of any
of them.
