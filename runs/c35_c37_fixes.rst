The smaller reserve's detailed route and the functional fixes (c35, c36, c37, s2b)
==================================================================================

c35 is a clean ``make signoff`` of 6ed11e2 on 8 threads, the RTL before the
functional fixes, with 30% of met1 and 25% of met2 kept back in global route
(7eb1e94). Its stages up to global route repeat c33 line for line, so the
flow is repeatable from a clean checkout at a fixed thread count. It is the
first detailed route of that reserve past its second iteration.

c36 builds 77ed770, the RTL with the two functional fixes (pairing nearness
within one pattern, and the library writer on its delayed reset), to the
global-route stage on 4 threads, and its detailed route then started on 6.
c37 builds a936000, whose synthesis named a register output that has no RTL
name after the register's D net, to the tree, for a second try of stepping
B's ECO (s2b).

Detailed route
--------------

The router's violations after each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - c24 (12 threads, 4eb5092)
     - c35 (8 threads)
     - c36 (6 threads)
   * - 0
     - 64,376
     - 86,428
     - 80,437
   * - 1
     - 39,557
     - 63,163
     - 57,955
   * - 2
     - 38,780
     - 62,042
     - 55,467
   * - 3
     - 15,102
     - 24,179
     - 20,038
   * - 5
     - 4,135
     - 9,150
     - 5,839
   * - 7
     - 
     - 6,271
     - 3,591
   * - 8
     - 1,952
     - 5,513
     - 
   * - 10
     - 
     - 2,816
     - 
   * - 11
     - 
     - 2,309
     - 

c35 starts from a third more violations than c24 and loses them more slowly
until iteration 10, where the router's schedule widens its search. It was
stopped at 70% of iteration 12, with 1,828 violations there. c38, a build of
the same RTL as c36 started by mistake on 8 threads, repeated c36's
global-route stage and its router's first two iterations exactly. c36, on the
fixed RTL and its own placement, runs between c24 and c35. Its
iterations take about 13 minutes up to iteration 9 and 36 minutes at
iteration 10. After iteration 10 the faults are met1 shorts (1,212) and
spacing faults (615), met2 shorts (581) and spacing faults (316), and 56
met3 spacing faults. The smaller reserve therefore trades global-route
overflow and the loops' slack at global route (-2.154 and -2.102 ns, against
-3.1 to -3.5 ns with the larger reserve) for a slower detailed route, and
the hub's density (64.3% after the tree against the plan's 55%) is the
common cause of both. Neither route had ended at the landing of this
record, so the antenna stage, the route ECO and the sign-off of this
reserve are not known.

Stepping B on the fixed RTL
---------------------------

s2b laid stepping B's gain drop into c36's global-route database with
``eco/stepping_b.tcl``: 43 cells added and none moved, the seven flops on
``clk_leaf_48_clk`` 257 um from the loop filters and in chain 1. The script
found the current loop registers, where s1b had stopped on c24's older ones.
Frozen, crossings, the scan check and the rtl check against stepping B's RTL
passed. The equivalence check against stepping B's own synthesis failed:

.. code-block:: text

   fail registers: 57 of 8885 registers' next states differ from the
   synthesised netlist: u_lanes.w154_, u_lanes.phase_a[0], ...
   fail clocks: 1 of 8879 registers' clocks and edges differ from the
   synthesised netlist: u_lanes.w154_

``u_lanes.w154_`` is a register that synthesis made, a copy of
``other_index_a[7]`` on lane B's pipeline clock, so its output had no RTL
name and took a number within its unit, and stepping B's synthesis numbered
the same register ``w174_``. a936000 named such outputs after their D net
(``other_index_a_7__q``), so that both syntheses gave it one name. c37 built
that commit to the tree, and the ECO on its tree database (42 cells) was
judged again:

.. code-block:: text

   fail registers: 42 of 8885 registers' next states differ from the
   synthesised netlist: u_lanes.other_index_a_7__q, u_lanes.phase_b[0], ...
   fail clocks: 1 of 8879 registers' clocks and edges differ from the
   synthesised netlist: u_lanes.other_index_a_7__q

The register is now paired by name and still differs in its clock, so the
name was not the cause, and a936000 was reverted. Both syntheses clock it
from ``u_lanes.u_lane_b.pipe_clk``. What differs between the ECO's netlist
and stepping B's synthesis there is not yet known. The rtl check, which
holds the ECO's netlist to stepping B's RTL, passes.

Not checked
-----------

* c36's route had reached iteration 8 at the landing, and c35's was stopped, so no antenna stage, route ECO, GDS
  or sign-off of either exists.
* The weak-burst fault is not in any layout yet: its fix is not designed to
  the point of RTL (design review, row 20).
