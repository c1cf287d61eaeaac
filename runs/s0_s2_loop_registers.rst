Phase loop registers at synthesis for the rtl check (s0 to s2)
==============================================================

The sign-off's ``rtl`` check compares the final netlist with the RTL
register by register, and pairs the registers by name. From c9 on it has
failed on the phase loops. In the loop's fourth Booth row
(the top row) the digits are 0 or 1, so of the eight top-row selects only
three can be set in each tree, and the other five are always zero.
Synthesis turns those five into constants, merges the
three live selects of the zr and v trees into their equal partners of the
zi and u trees, and then removes the four stage-10 operands that only the
zero selects read (``value_im_neg10``, ``value_sum_neg10``, ``copy_diff_n10``
and ``copy_im_neg_n10``).

Every run below is ``make synth`` and ``make floorplan`` on 3 threads in a
build folder of its own, and then ``signoff run signoff/ercolano.toml --only
rtl`` on the floorplan database, given to the check as ``final.odb`` of
that folder with ``-D build=``. s0 is 655e767 unchanged. s1 and s2 change
``flow/synth.tcl`` only.

s0: the current synthesis
-------------------------

.. code-block:: text

   fail registers: 408 of 9122 registers' next states differ from the RTL:
        u_lanes.u_lane_a.loop_phase[0], ... and 403 more
   note: 134 registers of the RTL have no partner:
        u_lanes.u_lane_a.u_loop.phase_acc_select_re[43], ... and 129 more

The 134 are the six merged top-row selects of each loop and the removed
operands. These are the figures of the last whole sign-off (c21m), so the
unplaced database gives the same result as the routed one.

s1: keep attributes (not kept)
------------------------------

A ``keep`` on the 16 select and operand flops after ``proc`` stops
``opt_merge``, and a ``keep`` on the operands' wires stops ``wreduce`` and
``opt_clean``. Every RTL register then had a partner, but the count of
failing registers barely moved:

.. code-block:: text

   fail registers: 386 of 9252 registers' next states differ from the RTL:
        u_lanes.u_lane_a.loop_phase[0], ... and 381 more

The failing bits of ``phase_acc`` are 6 to 23 (bits 12 to 23 are
``loop_phase``), which is where the top row enters the product. ``opt_dff``
still replaced the always-zero selects by constants, since a ``keep`` does
not stop it. The check takes an RTL register that the netlist lacks as a
free value, and with a zero select free to be 1, the RTL's top row differs
from the netlist's. Those selects are zero only because of what the phase
table holds, so the check can't see it. The constant bits of
``phase_error_pair``, which are literal zeros in the RTL, did not fail.

s2: the registers mapped to flops before optimization
-----------------------------------------------------

The four select registers of each loop and the four operands are mapped to
``sky130_fd_sc_hd__dfxtp_1`` right after ``proc`` (``simplemap``, then a
one-line ``techmap``), so that no generic pass can merge, tie or remove
them. The netlist then holds every register of the loops under its RTL
name, and the top row is built from all eight selects as the RTL describes
it. The always-zero selects are flops whose D pin is tied low.

.. code-block:: text

   pass registers: 9208 of 9253 registers' next states proved equal to the RTL
   pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
   fail pending/*: nothing fails under the pending row ercolano:rtl: remove the row
   note: not a full proof: 45 of 28238 compare points rest on 20000 random cycles

The pending row has been removed, so the check now passes.

.. list-table::
   :header-rows: 1

   * - figure
     - s0
     - s1
     - s2
   * - cells at synthesis (macros and clock gates included)
     - 74,558
     - 74,693
     - 75,342
   * - flip-flops
     - 8,861
     - 9,003
     - 9,045
   * - cell area at synthesis (um2, macros included)
     - 3,197,500.4
     - 3,198,938.0
     - 3,204,427.0
   * - of it sequential (um2)
     - 179,986.4
     - 182,829.1
     - 183,669.9
   * - lane A with its loop: cells, area (um2)
     - 24,096, 150,051
     - 24,047, 150,407
     - 24,294, 152,007
   * - lane B with its loop: cells, area (um2)
     - 23,845, 147,490
     - 23,783, 147,922
     - 24,126, 151,149
   * - ABC's worst path (ns)
     - 7.67
     - not read
     - 7.73
   * - rtl: registers failing
     - 408 of 9,122
     - 386 of 9,252
     - none, 9,208 of 9,253 proved
   * - rtl: RTL registers without a partner
     - 134
     - 0
     - 0
   * - rtl: points not proved
     - 626 (374 differ, 134 unpaired, 84 undecided, 34 unmatched)
     - 462 (386 differ, 76 undecided)
     - 45, on random cycles without a difference

The lane figures count the cells whose names begin with the lane's path, so
they move a little with the names that ABC's cells take from their
neighbours. The loops cost 184 flops and 6,927 um2 more than s0 at
synthesis, about 0.2% of the block. The tied flops and the logic behind them
serve only the comparison. An RTL change that drops the always-zero selects
and their operands would remove them, and this run gives the reason for one.

``make scan`` (power grid and scan insertion) also ran on s2 without error.
Not run: placement and every later stage, timing of the loops on a placed
database, the ``equiv`` check, gate-level simulation and the scan checks on
s2's netlist. The stepping B configuration (``ercolano_b:rtl``) was not run.

s2's synthesis change was not taken into the flow, since it adds flops and
logic that serve only the check in the loops that already miss setup. The
RTL change that s3 records (``s3_loop_selects.rst``) removes the registers
instead.
