f1: slot buffers against the far edges
======================================

The hub (the SW quadrant) held 64.7% of its rows after the tree and its
repair in c36, against the 55% of the plan, and the other two quadrants
kept free strips on their far sides: 77.8 um above the NW buffer and 54.5 um
east of the SE buffer. We tried giving that room to the hub's side. On a
working copy of ddaaf9c the NW buffer was stacked down from the quadrant's
north edge and the SE buffer in from its east edge, each 40 um from the die
edge, so that the NW buffer's south margin grew from 40 to 77.8 um and the
SE buffer's west margin from 40 to 54.5 um. The macro rows, channels and
orientations were unchanged, and the placement blockages follow the macros
by query. The floorplan check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - c36 (77ed770)
     - f1
   * - hub density, detailed placement
     - 58.3%
     - 55.4%
   * - hub density, after the tree and its repair
     - 64.7%
     - 61.9%
   * - loops after the tree (ns)
     - -0.769 and -1.301
     - -1.310 and -1.329
   * - loops after the global-route stage (ns)
     - -2.030 and -2.450
     - -2.466 and -2.369
   * - TNS after the global-route stage (ns)
     - -1,359.1
     - -1,583.3
   * - overflow after the stage
     - 0
     - 0

The placer used the wider NW strip for the LS estimator (15,924 um2 of its
31,396 left the hub) and for part of lane A's loop (10,148 um2), which then
lay across the hub's north edge. The density fell by about three points,
but setup after the global-route stage did not improve, so the change was
not committed. The clock tree holds 84,440 um2 of cells, 74,284 of them in
the hub, and 50,268 um2 of that is 2,232 clock gates (sdlclkp_4), so the
gate copies that the flow cuts by load are the larger lever on the hub's
density. Not run: detailed routing and sign-off. The netlist predates the
second search.
