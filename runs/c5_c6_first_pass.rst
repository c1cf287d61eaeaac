First pass to GDS and sign-off, runs c5 and c6
==============================================

Runs c5 and c6 take a placement through global and detailed route, the
final database, the GDS and the whole sign-off run, to find every class of
violation. Neither placement routes clean, so both used the switches that
cut routing short, and each stage's log carries their warning:

- ``SKIP_SETUP_REPAIR=1`` in stages 9 and 10, because the setup repair after
  the tree does not finish a pass in 24 minutes (run p11);
- ``ROUTE_ALLOW_CONGESTION=1`` in stage 10 (five rounds of rip-up);
- ``ROUTE_END_ITERATION=0`` in stage 11, which runs the detailed router's
  first iteration only and no antenna rounds after it.

c5 is p10's tree (the floorplan before every slot-buffer macro was flipped),
with stages 10 to 12 and the GDS run by hand on 8 threads. c6 is run p12
taken on by make at 6613ac4, with these commands:

.. code-block:: text

   SKIP_SETUP_REPAIR=1 ROUTE_ALLOW_CONGESTION=1 make BUILD_DIR=build/p12 NUM_THREADS=6 place build/p12/10_route_global.odb
   ROUTE_END_ITERATION=0 ROUTE_ALLOW_CONGESTION=1 SKIP_SETUP_REPAIR=1 make BUILD_DIR=build/p12 NUM_THREADS=7 route finish gds
   make BUILD_DIR=build/p12 NUM_THREADS=3 views
   signoff run signoff/ercolano.toml -D build=build/p12 --out build/signoff/c6 --record

c5's sign-off ran the same way on its own folder, without ``--record``. c6's
whole run took 57 minutes and ended in SIGNOFF FAIL (21 checks passed), its
pending list not yet holding the checks below. ``runs/signoff.csv`` holds the
figures that its ``--record`` wrote (setup -4.343 ns, hold -0.109 ns, cell
area 788,639 um2, power 157.9 mW on the bench's workload).

Routing
-------

.. list-table::
   :header-rows: 1

   * - figure
     - c5
     - c6
   * - global-route overflow (five rounds)
     - 24,730
     - 15,606
   * - router violations after the first iteration
     - 35,291
     - 28,798
   * - first iteration, run time
     - 29 minutes (8 threads)
     - 35 minutes (7 threads)
   * - antenna nets (stage 12)
     - 188
     - 152

Most of c6's overflow lies in the hub, in cells that do have capacity
(11,733 of 15,606), around the two phase-loop boxes and in the strip east of
lane A's box. The rest is over the macros next to their pins (3,189). The
hub holds 54.0% after global placement and 62.3% after repair, which is the
cell count's doing: 73,746 cells against about 39,000 planned.

c6's global-route overflow, binned at 60 um by ``scripts/congestion_map.py``
(z: cells without capacity, over the macros next to their pins; o: fewer
than 100 overflows; O: 100 or more; rows above 1,440 um are clean). The two
dense columns at 480 to 900 um and 1,200 to 1,560 um in x lie over the
phase-loop boxes and east of lane A's box:

.. code-block:: text

     1440 ...............o...z........................
     1380 ...................z........................
     1320 ...................z........................
     1260 ...................z.....z..................
     1200 ...................z........................
     1140 .........zzz.zzz...zzzzzz...................
     1080 ........zzzz.zzz...zzzzzzzzz................
     1020 ........zzozoozz...zzoOzzzzzo..........zzz..
      960 ........ooOOOoo......oOOOoooo..........oOo..
      900 ........oOOOOOo.....oOOOOozzzzzozz.....zzzzo
      840 o.......ooOOOOoo.o.ooOOOOozzzzz.z......zzzz.
      780 .........ooOoooooo.ooOOOo...zzz.z...........
      720 .........ooooooo..oooOOoooo.zzz.z...........
      660 ........oooooooo.o.ooOOo....zzz.z...........
      600 ........oooooooooooooOOo....zzz.z...........
      540 .......ooooo.oooooooooo...zzzzz.z...........
      480 ...oozzooo...ooozozzoooo.oozzoooz...........
      420 .......zo.....oz..zzzzzo..zzooooz...........
      360 ..................zzzzz.....................
      300 ...............zzzzzzzz.....................
      240 ...............zzzzzzzz.....................
      180 ............o..zzzzzzzz.....................
      120 ..........ooo...............................
       60 ..........oo................................
        0 ...........o...zoo..........................
   overflow in cells with capacity 12336, without 3189

c5's router markers by class (from sign-off's routing check):

.. code-block:: text

   12294 Short/met1
    8992 Metal Spacing/met1
    2811 Metal Spacing/met2
    2622 Metal Spacing/met3
    1993 Short/met2
    1661 Short/met3
     945 Metal Spacing/met4

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - c5
     - c6
   * - lock, design, size, bench, coverage, mutants
     - pass
     - pass
   * - gatesim (final netlist, 24 runs)
     - pass
     - pass
   * - equiv, structure, crossings
     - pass
     - pass
   * - rtl
     - fail: 42 registers and 42 macro inputs of slot-buffer macro 1 differ
     - fail: the same 42 registers and 42 macro inputs
   * - placement, macros, grid, parasitics, corners
     - pass
     - pass
   * - power, ir
     - pass (IR with the SRAMs' stated power only, so an estimate)
     - pass: 0.04% on vccd1 and 0.05% on vssd1, fed from the met5 strap pins as ideal supplies, with the SRAMs at their stated power (an estimate)
   * - slack, setup at ss
     - fail: -17.72 ns, 2,337 endpoints
     - fail: -4.34 ns, 828 endpoints (TNS -1,163 ns)
   * - slack, hold
     - fail: -0.41 ns at ss, -0.24 ns at ff (7 to 23 endpoints)
     - fail: -0.11 ns at ff (4 endpoints)
   * - slack, scan_out in func mode
     - fail: -3.85 ns at ss
     - fail: -2.85 ns at ss
   * - electrical
     - fail: 546 slew pins at ss (3.28 ns worst), 40 capacitance
     - fail: 64 slew pins at ss (1.43 ns, the LS solver's clock gate output)
   * - clocks
     - fail: port skew 0.87 ns at ss, clock slew 199 ps at tt
     - fail: port skew 1.10 ns at ss (53 of 110 port registers), clock slew 261 ps at tt on 16 pins
   * - antenna
     - fail: 188 nets
     - fail: 152 nets
   * - routing
     - fail: 32,975 markers
     - fail: 32,364 markers (12,013 met1 shorts, 10,089 met1 spacing)
   * - drc
     - not finished (stopped after 35 minutes to free the machine)
     - fail: 16,925 (m1.2 10,051, m2.2 3,966, m3.2 1,431, m1.7 1,049 and eight more rules), 52 minutes
   * - lvs
     - fail: 61,447 wires on the 512x32 macros' inner met1, 690 on the 1024x8, 3,619 shorts
     - fail: 4,492 wires on the 512x32 macros' inner met1, 4,885 on the 1024x8, 3,648 shorts

Worst paths of c6 at sign-off (slack in ns; the ``tt`` corner is the
kit's typical one, which sign-off also times):

.. list-table::
   :header-rows: 1

   * - check
     - ss
     - tt
     - ff
     - worst path
   * - setup, func
     - -4.343
     - +0.274
     - +0.743
     - at ss lane B's loop (``u_loop.multiples_p[102]`` to
       ``phase_error_prev[11]``); at tt and ff ``scan_in[7]`` to a scan input
   * - hold, func
     - +0.070
     - -0.089
     - -0.109
     - lane B's ``sample6[4]`` to lane A's ``gain_im[10]`` scan input
   * - setup, shift
     - +2.918
     - +7.461
     - +9.210
     - ``library_address[8]`` (pclk) to ``config_thr_abs[9]`` (clk)
   * - hold, shift
     - +0.070
     - -0.089
     - -0.109
     - the same scan input as in func

The setup miss at ss in c6 is the phase loop itself (lane B, into
``phase_error_prev``), 4.34 ns on extracted parasitics against 2.52 ns
after placement. c5's worst path is the LS multiplier into lane A's
``product_im7``, stretched by the detours of its congested route. The scan
outputs miss in the functional mode because the last flop of chain 7 sits
beside slot buffer 0's bank 3, far from its port on the west edge. The wires that
touch the macros' inner met1 and the shorts are the first iteration's
unfinished work.

The ``rtl`` check pairs the RTL's and the final netlist's registers by name.
Only the registers of slot-buffer macro 1 (its read and write address and
write data) and that macro's inputs come out different, while ``equiv``
proves the final netlist equal to the synthesized one and the bench passes
on the final netlist. Tracing the netlist showed why: synthesis names each
8-entry register array of the slot buffer as two rows of four entries, so
``bank_read_address[1][0]`` is entry 4 (it drives ``u_buffer1_bank0``'s
``addr1[0]``) and ``bank_read_address[0][9]`` is entry 1. The check pairs
the RTL's entry 1 with the netlist's entry 4. Names per entry would remove
it. A trial that declared each macro's registers in its generate block (not
kept) passed the bench, but synthesis then named the registers after the
module's wire arrays, as ``bank_read_address[0]`` to ``[71]``, so the rename
belongs in synthesis; it is not made yet.

Clock tree
----------

``make views`` wrote c6's parasitics for each corner in a session of its
own, and ``scripts/check_clock.tcl`` read every sink of ``clk`` on them:

.. code-block:: text

   clk at slow                                                   sinks      min     mean      max
     free                                                         3650    5.430    5.957    6.950
     u_search.u_ls_solver.u_clock_gate.u_cell                      710    6.188    6.298    6.648
     macros                                                         20    5.596    6.212    6.835
     skew (limit 0.30)                                            8785             1.691
     insertion (limit 2.50)                                                        6.950

On the placement estimates the same tree spread 0.30 ns (4.96 to 5.27 ns).
The free registers' branch, which reaches across the die, gained up to
1.7 ns on the congested route. At ff the skew is 0.65 ns and the insertion
2.54 ns. ``pclk`` holds 0.04 ns of skew and 1.13 ns of insertion at ss.

Next
----

- Fewer cells in the hub: the phase loop's rework, which also closes setup.
- Detailed routing to the end on a placement without overflow; then
  antennas, and LVS at the macro edges.
- The clock tree: insertion about 5.3 ns at ss and the gated branches' slew.
- The scan outputs: since c6 the stitching stage drives each ``scan_out``
  through an AND with ``test_mode``, so that the port carries no functional
  path. On p12's global placement the chain check and the shift simulation
  pass with the gates (and the check fails when one gate takes ``scan_en``
  instead), and ``signoff --early`` passes; no routed run has it yet.
