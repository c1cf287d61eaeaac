Integration notes
=================

Ercolano-SIC is delivered as one hard block, ``ercolano``, in two steppings.
Stepping A is the frozen design, and stepping B adds the gain drop of the
phase loops as a layout ECO on stepping A's database (Ercolano-SIC
specification, section Stepping B option). Both steppings have the same
outline, pins, supply straps and macros, and the same clock tree except for
seven new sinks on one of its leaves in stepping B, so the chip places and
connects them alike.

Placement beside the channelizer
--------------------------------

The block is an L. Its bounding box is 3,101.32 x 2,061.76 um, and its
northeast quadrant (x from 1,550.66 um, y from 1,030.88 um, with the origin
at the block's southwest corner) is cut away. The channelizer's output stage
sits in that notch. The sample pins lie on the notch's inner horizontal edge,
40 um east of the inner corner, so the channelizer's output registers can
sit directly above them. The soft bits leave on the south edge under the
hub and run across the die to the decoder. APB, clocks, resets and scan sit
on the west edge.

Nothing of the block lies in the notch. In the LEF abstract, SIZE gives the
bounding box, and the obstructions of every layer cover the L only, so the
notch is free on every layer. ``make views`` checks that no pin shape or
obstruction of the LEF reaches into the notch, and fails otherwise. A tool
that takes a macro's footprint from SIZE alone sees the whole bounding box,
so the chip's floorplan must open the notch to its placer explicitly.

Signals use met1 to met4. The signal pins are 2 um long, on met3 on the west
edge and on met2 on the south edge and the notch edge.

Pins
----

The coordinates below are pin centres in um, read from the placed database
of run c9, and for the soft-bit pins from run c14's floorplan. Bit 0 of a bus is the first pin, and the others follow at the
step given. The soft-bit pins moved east of the decision store when the
store moved beside the pattern library (run c14). Every other pin is where
the floorplan at RTL freeze put it.

.. list-table:: West edge, met3, x = 1.00
   :header-rows: 1

   * - pins
     - y of the first pin
     - step
     - y of the last pin
   * - ``scan_in[0:8]``
     - 510.34
     - 4.76
     - 548.42
   * - ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``pclk``, ``presetn``
     - 553.18
     - 4.76
     - 576.98
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 581.74
     - 4.76
     - 591.26
   * - ``apb_addr[0:11]``
     - 596.02
     - 4.76
     - 648.38
   * - ``apb_wdata[0:31]``
     - 653.14
     - 4.76
     - 800.70
   * - ``apb_rdata[0:31]``
     - 805.46
     - 4.76
     - 953.02
   * - ``apb_ready``, ``apb_slverr``
     - 957.78
     - 4.76
     - 962.54
   * - ``scan_out[0:8]``
     - 967.30
     - 4.76
     - 1,005.38

.. list-table:: South edge, met2, y = 1.00
   :header-rows: 1

   * - pins
     - x of the first pin
     - step
     - x of the last pin
   * - ``sb_valid``, ``sb_ready``, ``sb_last``
     - 1,079.85
     - 4.60
     - 1,089.05
   * - ``sb_tag[0:7]``
     - 1,093.65
     - 4.60
     - 1,125.85
   * - ``sb_data[0:23]``
     - 1,130.45
     - 4.60
     - 1,236.25

.. list-table:: Notch edge, met2, y = 1,029.88
   :header-rows: 1

   * - pins
     - x of the first pin
     - step
     - x of the last pin
   * - ``smp_valid``, ``smp_ready``
     - 1,590.45
     - 4.60
     - 1,595.05
   * - ``smp_tag[0:7]``
     - 1,599.65
     - 4.60
     - 1,631.85
   * - ``smp_i[0:11]``
     - 1,636.45
     - 4.60
     - 1,687.05
   * - ``smp_q[0:11]``
     - 1,691.65
     - 4.60
     - 1,742.25

Supply
------

The block's supply pins are its met5 straps, 1.6 um wide and horizontal,
with ``vssd1`` at y = 19.04 + 27.2 k um and ``vccd1`` 13.6 um above each
(y = 32.64 + 27.2 k um, the last at 2,045.44 um). Below the notch they run
the whole width of the core, and above it they stop at the notch's vertical
edge. A few shorter pieces lie along the south edge (y = 8.5 um and
11.9 um) over the hub's two SRAMs and the SE quadrant. The block has no
supply pin on a lower layer. The chip connects its grid to these straps,
either with met5 of its own over them or at their ends, a few microns
inside the west and east edges and the notch's vertical edge.

The static drop allowed on each rail is 3%, from the chip's pads to the
block's cells, and the drops of the two levels add. The block's sign-off
measures its own part, from the met5 straps taken as ideal supplies, against
that limit. Run c8 measured 0.054% on ``vccd1`` and 0.044% on ``vssd1``, an
estimate because the SRAMs enter at their stated power (4 mW for each
512x32 macro and 1.5 mW for each 1024x8 macro). We therefore keep 0.5%
(9 mV) of each rail for the block and leave 2.5% (45 mV) to the chip's
grid up to the straps. The block's sign-off still judges its part against
the whole 3%, so the share rests on the measured figure, which the final
run's sign-off measures again. The block drew 160.2 mW on the bench's workload in
run c8, about 89 mA from 1.8 V, with the same SRAM figures.

Clocks
------

``clk`` (12.0 ns) and ``pclk`` (40.0 ns) are asynchronous to each other.
Every crossing inside the block goes through a synchronizer or a
four-phase handshake, and the chip needs no constraint between the two
clocks beyond what the block's SDC states.

Each clock has its own tree inside the block, from its west pin to the
registers and, for ``clk``, to every SRAM clock pin. The chip's tree must
therefore treat the block's ``clk`` and ``pclk`` pins as sinks with the
block's insertion delay, so that the block's registers are clocked with the
channelizer's and the decoder's. That latency is the mean arrival at the
block's registers at each corner, which ``make views`` writes for the
final run into ``views/ercolano_CORNER_clocks.txt`` beside the Liberty
views. The figure for the chip is taken from the release run's views and is
not given here, because no run of the block has reached a final database
yet.

Timing budgets
--------------

The port budgets are counted from the mean clock arrival at the block's
registers, not from the clock pin. The SDC sets every input and output
delay against the register whose clock arrives nearest that mean at every
corner, so an input budget of 4.2 ns means that the signal settles at the
pin 4.2 ns after the clock edge reaches the block's registers, and the block
keeps the rest of the period. The written SDC of each mode names that
register as the reference pin of every budget.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay (max)
     - notes
   * - ``smp_*`` in, ``smp_ready`` out
     - ``clk``
     - 4.2 ns
     - the channelizer sits in the notch
   * - ``sb_*`` out, ``sb_ready`` in
     - ``clk``
     - 6.0 ns
     - the decoder sits across the die
   * - APB
     - ``pclk``
     - 16 ns
     - 40 ns period
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 7), ``pclk`` (chain 8)
     - 10 ns
     - shift mode, 50 ns period
   * - ``rst_n``, ``presetn``
     - asynchronous
     - 12 ns (set_max_delay), no hold check
     - released through synchronizers inside

The minimum outside delay is 0 ns on every budgeted port. Inputs are
driven by a ``sky130_fd_sc_hd__buf_2``, the soft-bit outputs carry 30 fF
and the other outputs 10 fF.

Resets
------

Both resets are asserted asynchronously and released through the block's
reset synchronizers. Each must be held low for at least 200 ns (Ercolano-SIC
interface, section Resets), which clears every synchronizer, pipeline and
handshake of its domain. ``rst_n`` alone returns the core to idle and drops
every slot in progress, and ``smp_ready`` stays low from its assertion
until at most 4 ``clk`` cycles after its release. ``presetn`` alone returns
the APB side to idle and leaves the core's traffic running.

A library write that ``rst_n`` meets is held, with ``apb_ready`` low, until
the core has left reset, and then completes normally. The APB master that
issued it is stalled for the whole reset, so ``rst_n`` must not be released
by a write through that same master.

Modes and scan
--------------

In functional mode the chip must hold ``scan_en`` and ``test_mode`` at 0.
In shift mode both are 1, both clocks run at 50 ns, and the tester holds
``rst_n`` and ``presetn`` high. ``test_mode`` opens every clock gate
(``sky130_fd_sc_hd__sdlclkp`` cells, whose test enable is on ``test_mode``)
and bypasses the reset synchronizers, so the chip's reset pins reach the
flops directly during test.

Every flop is a scan flop. Chains 0 to 7 shift on the rising edge of
``clk`` and chain 8 on ``pclk``. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and its last flop reaches the port through an AND with
``test_mode``, so the scan outputs stay low and carry no functional path
when ``test_mode`` is 0. No chain ends on the first stage of a synchronizer.
The flow writes the order of every chain to ``reports/5_scan_chains.txt`` in
each stepping's build folder, and the test patterns must follow that list.

.. list-table:: Chain lengths in run c9 and in the stepping B ECO on its database
   :header-rows: 1

   * - chain
     - clock
     - stepping A
     - stepping B
   * - 0
     - ``clk``
     - 1,099
     - 1,099
   * - 1 to 5, 7
     - ``clk``
     - 1,098
     - 1,098
   * - 6
     - ``clk``
     - 1,098
     - 1,105
   * - 8
     - ``pclk``
     - 88
     - 88

Stepping B's seven new flops join the core chains beside their nearest chain
flops, so its chain list differs from stepping A's and each stepping needs
its own patterns.

Hand-off views
--------------

``make views`` builds stepping A's views in ``build/ercolano/views`` and
``make stepping-b-views`` stepping B's in ``build/ercolano_b/views``. The
views are built from each stepping's final database and never committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ercolano.gds``
     - the layout, with the kit's cell and SRAM layouts
   * - ``ercolano.lef``
     - the abstract: the L's bounding box, the pins, and obstructions that
       leave the notch free
   * - ``ercolano_slow.lib``, ``ercolano_typical.lib``, ``ercolano_fast.lib``
     - timing models at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C,
       each from the extracted layout at its own corner
   * - ``ercolano_slow.spef`` and the other two corners
     - the extracted parasitics, from the maximum, nominal and minimum
       extraction rules
   * - ``ercolano_CORNER_clocks.txt``
     - the mean clock arrival and the clock latencies at each corner
   * - ``ercolano.v``
     - the final netlist, without fill, decap and tap cells
   * - ``ercolano_func.sdc``, ``ercolano_shift.sdc``
     - the constraints of each mode as timed after the clock tree, with
       propagated clocks and every port budget against its reference pin

The Liberty views leave out the ports' driving cells, because
``write_timing_model`` would otherwise count the clock port's driver into
every arc, and the SDC files keep them.

Estimates from the SRAM views
-----------------------------

The kit has typical-corner Liberty only for its SRAMs, and every corner
uses it with a derate of 10% each way. The following rest on it and are
estimates:

* the timing of every path into or out of an SRAM at ss and ff, in the
  block's sign-off and in its slow and fast views;
* the clocking of the SRAM clock pins, which hang on the register tree
  through buffers of their own;
* the block's power and its static IR drop, in which each SRAM enters at its
  stated power.

Known functional limits
-----------------------

The design review leaves these cases open (Design review, rows 18, 37, 43,
44 and 54). They are limits of the specification:

* A 180-degree slip of one lane's loop inside a 64-symbol segment makes the
  interpolated phase sweep through that segment, so the other lane's rebuild
  can leave up to twice the burst's amplitude for up to 41 symbols.
* The second search finds both bursts of about 99% of pairs from 0 to 15 dB
  apart. It loses about half of the pairs whose stronger burst clips (1,600
  a component and more) under a carrier offset of exactly 1/500 cycle a
  symbol, and a weaker burst below half an r4 step.
* With three passes the weaker burst's own decisions have under 1% errors in
  every one of 200 pairs at 9 to 12 dB, with two passes in 186 of 200 at
  12 dB, because its last pass then starts from an angle read under the
  stronger burst's data.
* Another candidate's correlation with the stronger burst, 0 to 2 samples
  from its start, can still be taken as the second burst when the residual
  confirms it.
* The lanes are measured with carrier offsets up to 1/1,000 cycle a symbol on
  the weaker burst alone and up to 1/2,000 on both bursts. A lane's integral
  holds offsets just below 1/512 cycle a symbol and saturates above that,
  so between 1/512 and the search's 1/500 both lanes can fail: with the
  stronger burst at +0.00196 and the weaker one 12 dB down, lane A had 19
  and lane B 770 of 896 symbols wrong.
  Stepping B loses more pairs at 1/2,000 on both bursts than stepping A
  (Ercolano-SIC specification, sections Cancellation lane and Stepping B
  option).

Positions past sample 2,047 of a slot read as zero and give zero soft bits,
so a 1,024-symbol burst is whole only when it starts at position 0 or 1
(Ercolano-SIC specification, section Positions and slot outcomes). The
decoder should take those soft bits as erasures.
