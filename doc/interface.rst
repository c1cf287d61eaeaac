Ercolano-SIC interface
======================

This document specifies what is seen at the ports and registers of
``ercolano``. The arithmetic behind the soft bits is in the Ercolano-SIC
specification, section Arithmetic, and the reference model computes it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 12.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40.0 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - clk
     - the block takes the offered sample (a flop output)
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - clk
     - sample, two's complement
   * - ``smp_tag``
     - in
     - 8
     - clk
     - slot tag of the sample
   * - ``sb_valid``
     - out
     - 1
     - clk
     - a beat is offered
   * - ``sb_ready``
     - in
     - 1
     - clk
     - the decoder takes the beat
   * - ``sb_data``
     - out
     - 24
     - clk
     - {B.Q, B.I, A.Q, A.I}, 6-bit two's complement each
   * - ``sb_last``
     - out
     - 1
     - clk
     - last beat of a slot
   * - ``sb_tag``
     - out
     - 8
     - clk
     - tag of the slot, on every beat
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data (flop outputs)
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - transfer completes (a flop output)
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - transfer completes with an error (a flop output)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - scan test mode, opens every clock gate and bypasses the reset
       synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``

In functional operation ``scan_en`` and ``test_mode`` must be 0.

Sample ingress
--------------

A sample is taken in a cycle in which ``smp_valid`` and ``smp_ready`` are both
1. ``smp_ready`` may fall while ``smp_valid`` is 1, and the sample must then be
held until it is taken. ``smp_ready`` is 0 while the core is in reset or the
buffer that the next sample must go to is not free, and 1 otherwise. A slot is
2,048 samples with one tag. A sample whose tag differs from that of the slot
in progress closes the slot as short and is sample 0 of a new slot.

Soft-bit egress
---------------

A beat is taken in a cycle in which ``sb_valid`` and ``sb_ready`` are both 1.
While ``sb_valid`` is 1 and ``sb_ready`` is 0, the beat and its ``sb_last``
and ``sb_tag`` hold. Each slot whose outcome is done sends exactly BURST_LEN
beats in symbol order, the last with ``sb_last`` = 1. Slots send their beats
in the order in which they arrived. Short and aborted slots send none.

A slot's first beat can leave only after its 2,048th sample has been taken,
its search and LS have ended and the previous slot's passes have ended. At
the nominal rate and NOM = 700 the search and LS of two lanes end up to 699
cycles after that sample (none at NOM = 96), so its beats leave that much
later than the fill alone would allow.

APB
---

The APB port is an APB3 slave on ``pclk`` with a 12-bit byte address. Every
access lasts at least two cycles. ``apb_ready``, ``apb_slverr`` and
``apb_rdata`` are valid in the cycle in which ``apb_ready`` is 1, and
``apb_ready`` is 0 in every other cycle. An access to ID completes in its
second cycle. Every other register lives in the core domain, so an access to it
crosses to the core and back and completes within 12 ``pclk`` cycles. The one
exception is a library write that meets a core reset (see Resets).

An access completes with ``apb_slverr`` = 1, and changes nothing, when:

* the address is unmapped or not a multiple of 4,
* it writes a read-only register,
* it writes a value outside a field's range (given below),
* or the core is in reset, except a read of ID and a library write held
  across the reset (see Resets).

A failed read returns 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x45524331
     - block identifier
   * - 0x004
     - NOM
     - RW
     - [9:0]
     - 96
     - nominal preamble start, 96 to 700
   * - 0x008
     - CAND
     - RW
     - [6:0] CAND_BASE, [12:8] CAND_COUNT
     - 0, 16
     - first candidate pattern, number of candidates (1 to 16)
   * - 0x00C
     - THRESH
     - RW
     - [7:0] THR_REL, [26:16] THR_ABS
     - 16, 64
     - threshold scale (1/256) on the noise floor, absolute floor
   * - 0x010
     - LOOP
     - RW
     - [2:0] KP, [6:4] KI, [11:8] SB_SHIFT
     - 3, 2, 8
     - proportional and integral shifts, soft-bit shift
   * - 0x014
     - BURST
     - RW
     - [10:0] BURST_LEN, [17:16] PASSES
     - 1024, 3
     - symbols a burst (1 to 1,024), passes (1 to 3)
   * - 0x018
     - SLOTS_DONE
     - RO
     - [15:0]
     - 0
     - slots whose passes have completed, modulo 2^16
   * - 0x01C
     - SLOTS_SHORT
     - RO
     - [15:0]
     - 0
     - slots closed early by a tag change, modulo 2^16
   * - 0x020
     - SLOTS_ABORTED
     - RO
     - [15:0]
     - 0
     - full slots aborted by the search or the LS, modulo 2^16
   * - 0x024
     - INFO
     - RO
     - [2:0]
     - CORR_LANES
     - number of correlator lanes
   * - 0x400 to 0x7FC
     - LIBRARY
     - RW
     - [31:0]
     - not reset
     - pattern library word w = (address - 0x400) / 4, bytes 4w to 4w+3,
       byte 4w in [7:0]

Unwritten bits read as 0, and bits written outside the fields are ignored. A
field that is written out of range makes the whole access fail, so NOM = 701,
CAND_COUNT = 0 or 17, BURST_LEN = 0 or 1,025 and PASSES = 0 are refused.

Ordering
~~~~~~~~

* A configuration write applies to every slot that starts after the write has
  completed. A slot that started earlier keeps its snapshot. A slot that
  starts while the write is under way takes the old or the new value.
* A library write changes the four bytes one after another. A search or a
  pass start that loads a pattern while the write is under way reads each byte
  either before or after its write, and the order is free. A load of a byte in
  the cycle of its write returns the new byte. A slot loads its patterns
  between its sample NOM+159 and its first beat (the search, the LS, then the
  lanes at the start of pass 1), so a library write that completes before the
  slot's sample 0 applies to all of them.
* A status read returns the counters at some cycle between the access's start
  and its completion. The counters step as follows, counted in ``clk`` cycles:

  * SLOTS_SHORT 1 cycle after the sample with the new tag is taken.
  * SLOTS_ABORTED 1 cycle after the search or the LS ends, but not earlier
    than 2 cycles after the slot's 2,048th sample is taken. The search
    includes the choice of P2, so a slot with a P1 and no P2 steps it 1 cycle
    after the choice ends, and a slot without P1 1 cycle after the first
    search ends. A slot's search waits for the previous slot's search and LS.
    At one sample a cycle, aborted slots free their buffers early and ingress
    runs ahead of the searches, so that wait can reach one search and LS
    less the 2,048 cycles of a fill. With the search, second search and LS
    counts of the specification (3,075 cycles at two lanes, fewer at three
    and four), SLOTS_ABORTED steps at most 4,103 cycles after that sample.
  * SLOTS_DONE when the last pass ends, at most 2 cycles after the slot's last
    beat is taken. While ``sb_ready`` holds the last beats back, it can step
    before that beat is taken.

Resets
------

Both resets are asserted asynchronously and released through synchronizers.
Each must be held low for at least 200 ns, which covers 16 ``clk`` and 5
``pclk`` cycles, so that every synchronizer, pipeline and handshake of its
domain is cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - The core returns to idle. The slot in progress and every slot not yet
       sent are dropped without being counted, both buffers are freed, the
       egress FIFO is emptied (``sb_valid`` = 0), every register except ID
       returns to its reset value and the counters clear. ``smp_ready`` is 0
       from the assertion until at most 4 ``clk`` cycles after the release.
       The next sample taken is sample 0 of a new slot. An APB access that
       meets the core reset completes with ``apb_slverr`` = 1, unless the
       core had answered it before the assertion. A library read can instead
       complete normally with all four bytes. A library write that has started
       when the core reset asserts is held until the core has left reset, is
       then performed whole, and completes normally within 13 ``pclk``
       cycles of the release, so it never fails for that reset and never
       changes part of its word. One that starts while the core is in reset
       is refused, or is held in the same way when the reset asserted less
       than 3 ``pclk`` cycles before its start.
   * - ``presetn`` alone
     - The APB side returns to idle, and an access under way is abandoned
       (its write takes effect or not). A library write abandoned by
       ``presetn`` writes all four bytes or none. ``apb_ready`` is 0 while in reset.
       The core keeps its registers and its traffic.
   * - both
     - Both of the above. A library write under way writes all four bytes
       or none.

An APB access may start in the first cycle after either reset ends. After
``presetn`` it completes normally. The APB side leaves reset 4 ``pclk`` cycles
after ``presetn`` rises, and the cycle bounds of an access that starts earlier
count from then (an ID read that starts in the first cycle after the release
completes in its fifth). After ``rst_n`` it completes with ``apb_slverr`` = 1
if it starts within 6 ``pclk`` cycles of the release, or normally, and the two
outcomes are equally correct. Later accesses complete normally.

Scan
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 50 ns) each
``scan_in[k]`` shifts through chain k to ``scan_out[k]``. The core chains 0 to
7 are balanced within 10%, and chain 8 holds the APB domain's flops. The
chains' lengths and order are written by the flow and listed in the
integration notes. Each ``scan_out[k]`` is the last flop of its chain ANDed
with ``test_mode``, so it stays low while ``test_mode`` is 0.
