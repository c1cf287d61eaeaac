Frozen outline and slot-buffer channels, runs p10 to p12
========================================================

Run c4 overflowed global route by 24,696, and about half of it lay in cells
without capacity over the NW macros. Its congestion report names the nets,
and reading them back in the placed database showed that 1,384 of the 1,850
nets in the NW hot spot had every pin inside the NW quadrant and none on a
macro. They were hub logic that the placer had spread into the NW channels,
split between the middle channel and the south margin, so that each net
crossed the bottom row's macros (met1 and met2 fully blocked, met3 and met4
nearly so).

Run p10 changed three things at once, all taken from that reading:

- The frozen outline (3,101.32 x 2,061.76 um), which adds 30 um to the
  column gaps (now 90 um) and 20 um to each quadrant's height.
- The NW quadrant's bottom row is flipped, so that its read port faces the
  hub, and the whole NW quadrant above its south margin is blocked during
  global placement.
- Every slot-buffer register that drives a macro pin or captures one is moved
  beside that pin after global placement (480 registers).

.. code-block:: text

   ok   hub density 51.1% (limit 55% after global placement)
   info utilization 46.0% (cells 743025 um2 over 1616369 um2 of core less macros and halos, target 46%)

Global route on p10's tree (ROUTE_ALLOW_CONGESTION, five rounds) left the
NW quadrant clean, but the total stayed at 24,730. The overflow had moved to
the SE quadrant's first macro column, again in cells without capacity, and
to the hub's northeast part:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            334030        200769           60.11%             7 /  2 / 8247
   met2            359510        204379           56.85%             1 /  8 / 6538
   met3            301600        163523           54.22%             7 /  1 / 6113
   met4            221962         75954           34.22%             1 /  6 / 3832
   Total          1217102        644625           52.96%            16 / 17 / 24730

In p10's global placement the SE column gap and the eastern half of its
middle channel held 2,925 cells (31,000 um2) of lane logic, and the bottom
row's write registers sat in the south margin, far from the write bus. Run
p12 therefore flips every slot-buffer macro, so that in the SE quadrant the
bottom row reads into the south margin and writes into the middle channel,
and blocks the SE quadrant east of its first macro column during global
placement.

p10 also lost 1.6 ns in legalization (-2.66 ns after repair, -4.29 ns after
detailed placement). The global placer leaves cells in the notch and repair
buffers land there on nets that cross it, and the legalizer moved 317 cells
by more than 100 um (755 um at most), among them the enable registers of
slot buffer 0's macros, which the move to the pins had missed. Run p11 (the
same floorplan) moves those registers too and repairs slew, load and setup
again after legalization.

.. list-table::
   :header-rows: 1

   * - figure
     - c4 (first outline)
     - p10
     - p11
   * - hub density after global placement
     - 52.5%
     - 51.1%
     - 51.1%
   * - setup WNS after detailed placement (ns)
     - -2.76
     - -4.29
     - -2.76
   * - TNS after detailed placement (ns)
     - -2,043
     - -1,599
     - -1,585
   * - clock insertion at ss, skew (ns)
     - 5.75, 0.37
     - 5.94, 0.35
     - 5.93, 0.41
   * - global-route overflow (five rounds)
     - 24,696
     - 24,730
     - not run

The setup repair after the tree ran 24 minutes on p11 (6 threads) without
finishing its first pass (-4.14 ns at its start) and was stopped, as in c4.
A repair limited to the worst path (``-repair_tns 0 -max_passes 20``) ended
in a minute on c4's tree but gained only 0.11 ns.
