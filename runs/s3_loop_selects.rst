Phase loop selects without constant or equal registers, run s3
==============================================================

The sign-off's ``rtl`` check compares the final netlist with the RTL and
pairs the registers by name. On 655e767's synthesis it failed on 408
registers of the two phase loops. In the top row of each product tree the
Booth digits are 0 or 1, so five of the row's eight selects were always zero
and synthesis tied them off. It merged the three live selects of the zr and
v trees into their equal partners of the zi and u trees
(``phase_acc_select_re[39]``, ``[41]`` and ``[43]``, ``phase_acc_select_v_n[40]``,
``[41]`` and ``[45]``), and it removed the four stage 10 operands that only
the zero selects read (``value_im_neg10``, ``value_sum_neg10``,
``copy_diff_n10`` and ``copy_im_neg_n10``). The check takes an RTL register
that the netlist lacks as a free value, so those registers left 134 RTL
registers without a partner, and a free zero select then made the top row
differ. Keeping them as flops in synthesis passed the check, but it added
184 flops and 6,927 um2 and slowed the loops, which already miss setup by
about 2.6 ns in the layout, in the most congested part of the die.

Change
------

The RTL now holds what synthesis kept. Each loop registers rows 0 to 2 of its
four trees in ``phase_acc_select_re``, ``_im``, ``_u_n`` and ``_v_n``
(39 bits each). The top row has its own three selects (c alone, s alone,
both) in ``phase_acc_select_top``, which the trees of zr and zi read, and
their inverted copy in ``phase_acc_select_top_n`` for the trees of u and v.
Each tree's top row takes the three multiples that it needs:

.. list-table::
   :header-rows: 1

   * - tree
     - c alone
     - s alone
     - both
   * - zr
     - wr
     - wi
     - wr + wi
   * - zi
     - wi
     - -wr
     - wi - wr
   * - u
     - p
     - q
     - 2 wi
   * - v
     - q
     - -p
     - -2 wr

The four operands and their ports are gone from ``cancel_lane`` and
``phase_loop``. The loop's unit bench drops their connections and is
otherwise unchanged.

Synthesis names the stage 10 operands after the loop's wires, and
``value_re_neg10`` and ``value_diff_neg10`` are now ``u_loop.top_zi``
(``u_loop.signed_w`` before). Stepping B's ECO sorts the loads of the held
gains by register name, so its stage 9 list takes ``*.u_loop.top_*``. A walk
of the held gains' fanout in s3's netlist finds 630 registers of the stage 9
shift, 6 of the loop and 48 of the integral, all matched, where the old list
left the 62 ``top_zi`` registers unmatched. The gain drop patch still
applied, with offsets, and was rewritten with the same change at the new
lines.

Runs
----

s3 is ``make synth floorplan`` on 3 threads in a build folder of its own,
and then ``signoff run signoff/ercolano.toml --only rtl -D build=FOLDER`` on
the floorplan database, given to the check as ``final.odb``. With the pending
row still in place the check failed only on that row:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 548 s
           fail pending/*: nothing fails under the pending row ercolano:rtl: remove the row
           note: not a full proof: 25 of 27648 compare points rest on 20000 random cycles

After the row was removed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 464 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 25 of 27648 compare points rest on 20000 random cycles

The items read 9,018 of 9,043 registers' next states proved equal, 69 of 69
outputs, and 0 differences in 64 random runs of 20,000 cycles. The same run
of ``signoff/ercolano_b.toml`` on a floorplan database of stepping B's own
synthesis (the patched copy, not the ECO's database) proved 9,025 of 9,050
registers, with the seven new ones, and failed only on its pending row. The 25
undecided points are twelve row selects of each loop (six bits each of
``phase_acc_select_re`` and ``_im``, between bits 10 and 37) and
``u_search.u_search_ctrl.load_target[1]``.

.. list-table::
   :header-rows: 1

   * - figure
     - 655e767
     - s3
   * - cells at synthesis (macros and clock gates included)
     - 74,558
     - 74,728
   * - flip-flops
     - 8,861
     - 8,861
   * - cell area at synthesis (um2, macros included)
     - 3,197,500.4
     - 3,197,420.3
   * - of it sequential (um2)
     - 179,986.4
     - 179,986.4
   * - lane A with its loop: cells, area (um2)
     - 24,096, 150,051
     - 23,946, 148,765
   * - lane B with its loop: cells, area (um2)
     - 23,845, 147,490
     - 23,893, 147,779
   * - lane A's loop: cells, flops, area (um2)
     - 12,614, 466, 71,969
     - 12,001, 466, 68,179
   * - lane B's loop: cells, flops, area (um2)
     - 12,105, 466, 69,190
     - 12,490, 466, 71,305
   * - ABC's worst path (ns)
     - 7.67
     - 7.75
   * - rtl: registers failing
     - 408 of 9,122
     - none, 9,018 of 9,043 proved
   * - rtl: RTL registers without a partner
     - 134
     - 0

The lane and loop figures count the cells whose names begin with the unit's
path, so they move with the names that ABC's cells take from their
neighbours. The flops are the same as 655e767's, under the new names, and the
whole netlist differs from 655e767's by 170 cells and 80 um2 of ABC's mapping.
ABC's worst path, read without wires, is 0.08 ns longer. The loops' timing
has not been read on a placed database.

Checks on the changed RTL, all passing: the loop's unit bench (7,062 steps)
and the ten lane cases, ``signoff run --only lock,design,bench`` (12 runs,
slot cycles 3,224), ``tb/whitebox.sh`` (12 runs), stepping B's 12 bench runs
on the patched copy, the mutant check (28 of 30 and 20 of 20, with
survivors 24 and 27 as before) and the coverage check (100% of 1,720 lines,
825 of 829 branches).

Not run: placement and every later stage, the loops' timing on a placed
database, ``equiv``, gate-level simulation, the scan checks, and stepping B's
ECO, which needs a stepping A database of this RTL. The rtl check has not
been run on a routed database, and stepping B's pending row stays until it
has been run on the ECO's database.
