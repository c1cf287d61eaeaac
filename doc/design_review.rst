Design review
=============

The plan was reviewed against the requirements before the design work, a
second set of cases was read against the plan later, and the four changes that
the design then made to the plan were reviewed in a third round. The revision
after the first full pass was reviewed in a fourth, and each later macro
move (rows 28 to 30) and functional fix (rows 31 to 37) in the same way. The
second search was reviewed twice, as a design study and as the plan's text
(rows 38 to 51). The lanes' gain shift and starting angle were reviewed on
the specification's text and the RTL (rows 52 to 56).
Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named by their plusargs (``test=basic``),
and flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With tA = 100 and tB = 102 the lanes share macros 0 and 2 but never
       meet. Skewing lane B for every shared pair made it read A's macro in
       every cycle, and a delaying skew broke the lockstep.
     - high
     - Lane B's read is issued one cycle early only when tA and tB are equal
       mod 4, and both lanes still take symbol n together.
     - ``test=basic`` (tB - tA = 0, 1, 2 and 3 mod 4, symbol-exact against
       the model), lane unit test
   * - 2
     - Every flop is a scan flop, so shifting a 0 through a reset
       synchronizer reset the whole core in mid-shift.
     - high
     - ``sync_reset`` selects the reset port when ``test_mode`` is 1. The
       reset crossings are listed for ``func`` alone.
     - scan shift simulation through every chain (next milestone)
   * - 3
     - At NOM = 96 a 1,024-symbol burst at position 192 reads symbols 928 to
       1,023 past the end of the slot.
     - high
     - Positions past 2,047 read as zero, give zero soft bits and take no
       part in the phase and gain updates. The lanes run all BURST_LEN
       symbols. The README states this reading.
     - ``test=tail``, ``test=workload``
   * - 4
     - A 10-cycle decoder stall closed the lane gate while ungated read
       registers kept loading, so samples in flight were replaced by copies.
     - high
     - The lanes stop issuing symbols when the egress FIFO's free entries fall
       to their latency plus the credit round trip, every issued symbol
       completes, and lane gates follow symbol valid.
     - ``test=stalls`` (stalls of 1 to 64 cycles at many offsets),
       ``test=nominal``
   * - 5
     - The loop budget of 10.3 ns ignored the scan flop's clock-to-Q and
       setup at ss, which leave about 9.7 ns.
     - medium
     - Budget 9.7 ns, scan flops without reset on the loop, 9.2 ns at
       synthesis.
     - loop slack in every run record (``runs/``)
   * - 6
     - The smallest L for the two-by-two macro blocks leaves 1.364 mm2, so 46%
       needs at least 0.628 mm2 of cells.
     - medium
     - Narrower column gaps and channels lower the floor to about 0.56 mm2.
       The freeze outline is the smallest L at 46% that global routing
       allows.
     - floorplan check in CI, global-route run at the frozen outline
   * - 7
     - Nearly all logic sits in the hub, at about 56% density against a 46%
       average.
     - medium
     - Read muxes and the read, write and address pipeline registers go into
       the quadrants' channels and margins. A script holds the hub at or
       below 55% after global placement.
     - floorplan check in CI, congestion map of the first placement
   * - 8
     - Seven of the nine read-address bits of the 512x32 macro face the write
       margin, not the read channel.
     - medium
     - The read-address registers sit at each macro's right-hand end.
     - floorplan record (track count), global routing without overflow
   * - 9
     - A rectangular fallback puts the notch's inner edge inside the die and
       leaves the sample pins without an edge.
     - medium
     - The die is the six-point L with no fallback.
     - floorplan check in CI (notch empty, pin sides), hand-off LEF check
   * - 10
     - An APB write to a library byte in the cycle when a load reads it gives
       neither old nor new data.
     - medium
     - ``pattern_lib`` holds the load one cycle, so it returns the new byte.
     - pattern library unit test (same cycle and one either side),
       ``test=library``
   * - 11
     - With 2 correlator lanes and 16 candidates the slot rate breaks once
       NOM passes about 700.
     - medium
     - NOM is limited to 96 to 700, and a write outside the range completes
       with ``apb_slverr``.
     - ``test=outcomes`` (NOM = 701 refused), model schedule check at
       CORR_LANES = 2 and NOM = 700

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Burst B at a carrier offset of 1/1,000 cycle per symbol is rebuilt in
       pass 2 from its decisions and one gain. With no stored phase the
       rebuilt signal is 180 degrees off after 500 symbols.
     - high
     - Each lane stores its phase every 64 symbols in each pass, and the other
       lane rotates the rebuilt symbols by the interpolated phase of the
       previous pass, with the re-estimated amplitude.
     - model self-test (offset cancellation), ``test=offset``, both in
       stepping A. Stepping B loses B at this offset (specification, section
       Stepping B option), so its run of ``test=offset`` only holds the RTL to
       the model.
   * - 13
     - Both bursts use one preamble. A's neighbour one sample off its peak
       outranks a burst 6 dB weaker, so the lane kept A twice and lost B.
     - high
     - Neighbour suppression (3 samples) applies inside each lane before
       ranking, and again in the pairing between entries of one pattern
       (row 32).
     - model self-test, ``test=samepreamble``
   * - 14
     - A slot cut short, or with fewer than two peaks, had no defined outcome,
       and a cut slot could stall ingress or send stale samples.
     - high
     - A short slot is dropped and counted, and its buffer is released at
       once. A full slot with fewer than two peaks, or with a zero LS
       determinant, is aborted and counted. Neither sends a beat.
     - ``test=outcomes``
   * - 15
     - The next slot's configuration snapshot overwrote the settings of the
       slot in its passes.
     - medium
     - Each slot buffer keeps its own snapshot, and the lanes use the
       snapshot of the slot in passes.
     - ``test=outcomes`` (configuration written during an earlier slot's
       passes)
   * - 16
     - Symbols past the end of the slot gave strong soft bits from the
       subtraction of the other burst, and zero samples biased the gain
       re-estimation.
     - medium
     - A past-end flag travels with each symbol. It forces zero soft bits and
       removes the symbol from the phase and amplitude updates.
     - ``test=tail``, model self-test

Review of the changes
---------------------

The changes are the two-sample correlation sum, the burst order by LS gain,
lane A's wait for B's pass-2 decisions, and the phase stored every 64 symbols.
The order by LS gain and lane A's wait held for every case tried (equal gains,
PASSES = 1, 2 and 3, decision-store parities). Rows 17, 19 and 20 were
fixed later, and row 18 stands as a limit of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The two-sample sum gives a half-height value one sample before a
       burst's start. With one preamble for both bursts, tA = 100, tB = 96
       and B 9 dB down, that value at 99 (256) replaces B's peak at 96 (212)
       within the suppression distance, and B is read at a sidelobe at 124.
     - medium
     - Fixed. A value enters the two-peak rule only when it is at least as
       large as both neighbours (a three-tap local maximum, ties passing, one
       neighbour at each end of the window).
     - model self-test, search unit test slot ``shoulder``, bench case
       ``shoulder`` in ``test=samepreamble``
   * - 18
     - A 180-degree slip of Y's loop inside a 64-symbol segment makes the
       interpolated phase sweep through the segment, and the rebuild leaves up
       to twice Y's amplitude for up to 41 symbols.
     - medium
     - Not fixed, stated as a limit in the specification. Storing decisions
       turned by the loop's quadrant would change the decision store's
       format and every pass's rebuild, and was not taken before RTL freeze.
     - none (limit stated, no bench case)
   * - 19
     - With BURST_LEN at most 64 only one phase is stored, so the rebuild
       keeps the starting phase for the whole burst (0.39 of Y left at symbol
       63 with a 1/1,000 cycle offset).
     - low
     - Fixed. The phase after the last symbol is stored too, and the last
       segment is interpolated towards it with its slope scaled to 64
       symbols.
     - model self-test, lane unit cases ``single`` and ``end``,
       ``test=outcomes``, ``test=offset``
   * - 20
     - At 4.4 dB apart (tA = 100, tB = 150) a sidelobe of A's data against
       A's own pattern beats B's true peak, and the slot is reported done
       with B's soft bits wrong. The same ranking lost the weaker burst of
       most pairs 6 dB or more apart (8.4, 9.6, 10.8 and 12.0 dB and one of
       six one-preamble slots of the weak run).
     - high
     - Fixed by the second search (Specification, section Second search):
       P1's burst is rebuilt and taken off the samples, and every candidate
       is correlated again around the residual's onset. The model finds both
       bursts of 398, 388, 397, 400, 399 and 396 of 400 pairs at 0 to 15 dB
       (6, 39 and 184 at 12, 9 and 6 dB before). Its review is rows 38 to 51.
     - ``test=weak`` (all 12 slots), ``test=second``
   * - 21
     - The magnitude range was stated as 0 to 2,048; it is 0 to 1,024.
     - low
     - The specification now states 0 to 1,024.
     - search unit test (model comparison)
   * - 22
     - Lane A's pass 2 and lane B's pass 3 repeat the pass before them when
       their inputs do not change.
     - low
     - Every pass after the first starts from the angle of the lane's own
       preamble in the previous pass's input and keeps that pass's integral
       (specification, section Cancellation lane), so no pass repeats
       another.
     - lane unit cases, ``test=weak``

Review of the revision after the first full pass
------------------------------------------------

After the first full pass the plan changed its size, outline, density
measure, clock tree targets and order of closure. The revision was read
against the requirements, the plan and the records of that pass, with cases
worked against the budgets. Four findings changed the plan and one was
rejected. The runs that cover rows 23 to 26 have not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - The clock pin of slot buffer 1's bank 1 sits near (3,018, 40), about
       3.5 mm from the clk pin near (11, 555). At about 0.9 ns a millimetre
       at ss it arrives near 3.2 ns, and a gated register beside it near
       3.7 ns, so the 2.5 ns insertion limit could not hold with 0.30 ns of
       skew. Every tree so far had its earliest sink above 3.0 ns.
     - high
     - Insertion limit of 4.0 ns at ss, derived from the 3.5 mm path and one
       gate. The skew limit stays at 0.30 ns, and the loops keep their
       shared branches.
     - Clock check on the global route (``make check-clock``) and on the
       final database at every corner. On c9's global route it fails at
       7.49 to 8.83 ns at ss, with 136 pins of the tree outside the stored
       route. On d20 (the flow's own tree, ffc3e1d) the sinks read 4.15 to
       4.42 ns at ss with placement parasitics, and the check on its
       overflowing global route fails at 4.31 to 5.79 ns. On c18's global
       route, without overflow, it fails at 4.23 to 4.87 ns. No final
       database.
   * - 24
     - The balancing buffers come in steps of 0.24 ns, which alone spend
       most of the 0.30 ns of skew. The worst loop path's launch branch
       arrived 0.45 ns after its capture branch with placement parasitics
       (p30) and 1.14 ns after it with global-route parasitics (c9), and the
       order of closure had no clock step after the tree.
     - high
     - Balancing steps of 0.05 ns or less, a second balance with
       global-route parasitics before detailed routing, and skew among the
       faults that the ECO stage on the extracted database clears.
     - Clock check on the global route and on the final database. The
       flow balances with delay cells in steps of 0.05 ns or less above
       0.19 ns (1903cc6), to 0.27 ns of spread with placement parasitics
       (d20). A second balance with global-route parasitics took d20's
       overflowing route from 1.48 to 0.44 ns of spread at ss in a trial,
       but inside the flow's incremental route it stopped with EST-0005 and
       EST-0104, and on c12's route the latest sink read 6.88 ns, so it is
       not in the flow (12a0457). c9's global route read 1.34 ns (0.46 ns on
       the same tree with placement parasitics). On c18's route without
       overflow a pass that also takes chain cells out of late branches
       (e13, changed nets not routed) went from 0.645 to 0.494 ns of
       spread; not in the flow.
   * - 25
     - The hub holds about 0.66 mm2 after repair (58.7%, p26), not
       0.73 mm2. The gap to 55% is about 0.04 mm2 plus hold buffers and the
       tree, while repair alone added 0.094 mm2. The scan flops and the loops
       (about 0.36 mm2) are not open to area mapping, and routability-driven
       placement slowed the loops from -1.89 to -3.17 ns and broke
       legalization at the tree (p14).
     - medium
     - The hub's density after repair and tree is tracked, per unit and in
       bins of about 100 um, with 55% as the aim. The growth of repair is
       found and cut first, mapping savings are measured per unit, and
       routability-driven placement comes back only with p14 explained.
     - The hub's density and the global-route overflow in every run record.
       ``scripts/density_report.tcl`` gives them per unit and per bin from
       c11 on: 56.4% after placement, 61.0% with d20's tree, 7,329
       overflows. The floorplan check in CI still holds the hub at 55% after
       global placement.
   * - 26
     - Stepping B's seven scan flops add about 20 fF with wire to one leaf,
       which slows it by 0.04 to 0.07 ns at ss. A leaf at the edge of A's
       balance then breaks the same limits in B, whose tree is frozen, and
       the shared counter's path to the other lane's loop has an unshared
       branch.
     - medium
     - The leaf is chosen in stepping A, with the seven pins counted in its
       load, and held at least 0.1 ns inside both limits. The counter's
       path to both loops is timed against stepping A's 1 ns of setup slack
       on the gain paths.
     - Clock check and the loop timing record on stepping B's database. Not
       made. The ECO script still picks the leaf of the nearest ungated flop
       when it runs, and no stepping B database has a tree built to the
       revised limits.
   * - 27
     - The locked 78,000 cells with the size check's factor of 1.5 allow
       117,000 cells, and planning 74,000 would relax a target.
     - rejected
     - No change. The requirements give about 39,000 cells as an estimate in
       their opening line, not among their targets, and CORR_LANES is
       already at the count nearest it. An estimate that the design misses
       with its parameter set is corrected in the plan, with nothing padded
       and no function cut. The locked cells value stays as the ceiling on
       synthesis.
     - Size check in every whole sign-off, and the unit counts in the
       specification. The last whole sign-off (c8, three correlator lanes)
       passed it with 73,970 cells, buffers and ties aside. None has run
       with two lanes.
   * - 28
     - Slot buffer 1's top row unflipped, the SE quadrant blocked east of
       its west margin for global placement, and the global router keeping
       90% of met3 and met4 (28269fe), judged together: on the tree
       database five rounds of global route gave 2,404 overflows against
       1,746 for c12's database with the same adjustments. The SE is clean
       (4), but the hub has 2,030 and slot buffer 0's bank 1 217. The
       blockage took 25,049 um2 of free area from the placer, whose target
       rose from 0.56 to 0.58 without a note (GPL-0302), and the read
       transport registers moved to the hub's north edge, towards the top
       row's capture registers at y = 976 um. The loops at placement went
       from -0.643 and -0.625 ns to -0.743 and -0.914 ns. The adjustments
       also change the routability-driven placement (inflation 16.5% to
       15.1%), which the trial on c12's fixed database left out.
     - high
     - The top row stays unflipped: the write bus no longer crosses a
       macro, the read ports keep their slack (4.72 ns from dout1 to the
       capture register, 4.36 ns to the lanes' transport registers) and the
       track counts of the three SE channels hold. The density target is
       set to 0.58 with its reason, and a placer that raises its target
       fails the log check. The loops' and gain paths' slack and the
       overflow are read for every floorplan variant, and the blockage's
       share is to be separated from the flip's.
     - Run c13 (50 rounds: 626 overflows, GRT-0116) and c14, which moves
       the decision store as well. The blockage's share has not been
       separated.
   * - 29
     - The decision store moved beside the pattern library (x = 575.3 um,
       80 um from it) and the soft-bit pins east of it (358c64d). The 40 um
       of rows between the halos keep 11,159 um2 of cells in c14, among
       them the store's port 1 address and capture registers, away from
       their pins, and repair buffers there (``wire830``) still drive lane
       logic east of the store; five rounds of global route on c14's tree
       database left 22 nets and 591 overflows over the store (33 and 932
       on c13's). The integration notes gave the soft-bit pins of c9 and
       called the pin placement frozen, and the specification gave the old
       position.
     - medium
     - The integration notes give the pins of c14's floorplan and say that
       the soft-bit pins moved, and the specification gives the new
       position with its reason. The gap's rows were blocked for global
       placement in c15. Every budget worked through held after the tree:
       soft-bit outputs 4.079 ns, ``sb_ready`` 0.998 ns, the loop's
       decision bytes to the store's registers 4.45 ns or more, the lanes'
       half-cycle reads of the store 3.316 ns, the library's reads 4.164
       ns, and the gap's 19 pin nets against about 186 vertical tracks.
     - c14's 50-round global route: 292 overflows in all, none over the
       store; the floorplan check passes on c14. c15 for the blocked gap.
   * - 30
     - The SRAMs' top edges moved from 1.1 to 0.3 um above a multiple of
       6.9 um (9db337c), rounded to the nearest step. Slot buffer 0's bottom
       row then went 6.10 um up instead of 0.8 um down, and its middle
       channel shrank from 80.26 to 73.36 um (13 rows to 11, free tracks at
       x = 400 um from 110 to 103 on met1 and 110 to 101 on met3), with no
       check on the channels. Slot buffer 1's bottom row now starts at
       y = 39.16 um, so the core grid's vssd1 straps in the foot below it end
       inside the met5 strap at 18.24 to 19.84 um and lose their vias (25 to
       2 in that strip, 783 um of rail to the nearest one), and four SRAM
       rings lose the via to one met5 strap (316 to 312 over all ten).
     - medium (channel), low (vias)
     - Every macro moves down onto the grid, and each top row is placed
       from its bottom row's top edge plus the channel and moved up, so
       every macro sits exactly 0.8 um below its place in r2 and both middle
       channels keep 80.26 um (a7e01cd). The floorplan check fails a middle
       channel below the plan or a narrower column gap. The foot's vias are
       left as they are. ``check_power_grid`` finds every shape connected,
       the added drop is estimated at about 2 mV against the 9 mV that the
       integration notes keep for the block, and sign-off's static IR item
       measures it. A grid halo of 19 um on every side gave the foot its
       vias back but took 21 from the ends of the straps above slot buffer
       1's top row (y = 971 um), so it was not kept.
     - Floorplan check on c32's database (channels 80.26 um, every
       obstruction within 0.62 um below a grid line), the review's own
       probe of a flipped macro (the row below a bottom edge keeps its
       tracks), and the IR item of the next whole sign-off. The review
       worked every macro's halo, margin, gap and channel, the pins (none
       moved, the nearest 19.29 um from a halo), the rows and taps (1,946
       row pieces, the shortest 28.52 um) and the timing of a 0.8 um move
       (at most 2.2 ps at ss).

Functional fixes
----------------

Two faults seen at the ports were fixed in the model and the RTL, and the
fixes were reviewed like the rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - A library write of 0x1e248a20 over 0xa2886ef0, with ``rst_n``
       asserted for 200 ns about 58 to 109 ns after the access's setup edge,
       completes with ``apb_slverr`` = 1 but leaves one to four bytes new
       (0xa2886e20), because the core reset stops the byte sequence and the
       APB side answers every waiting access with an error.
     - high
     - The library writer runs on the core reset delayed by 9 or 10 ``clk``
       edges (``reset_delay``), so it finishes a word that it has begun. The
       APB side holds a library write that the reset meets and sends it
       again once the core runs, and it completes normally.
     - ``test=reset_core`` (214 reset positions over one write), the APB
       unit bench, the white-box check of the writer's reset, and the
       sign-off's crossings check on c36's global-route database
   * - 32
     - Two bursts of different patterns whose starts are 0 to 3 samples
       apart (patterns 1 and 14 both at 166) are never both paired, since
       the pairing called any entry within 3 samples near, and the slot is
       reported done with lane B on a sidelobe.
     - high
     - Nearness holds only between entries of one pattern.
     - ``test=samepreamble`` (case closepair), search unit slots
       ``same_start`` and ``two_apart``
   * - 33
     - A library write whose first cycle comes in the first ``pclk`` cycle
       after ``rst_n`` falls is held and performed, where the interface
       refused every access in core reset. A held write stalls the APB
       master for the whole reset.
     - medium
     - The interface allows either outcome within 3 ``pclk`` cycles of the
       assertion, and the integration notes tell the integrator that the
       master which releases ``rst_n`` must not be the one held.
     - APB unit bench (writes in the first three cycles after the fall)
   * - 34
     - The held write had no completion bound after ``rst_n`` rises (9.9
       ``pclk`` cycles measured at worst over 1,600 reset positions, about
       12.5 with a cycle of metastability at each synchronizer).
     - low
     - The interface gives 13 ``pclk`` cycles from the release.
     - APB unit bench
   * - 35
     - The delay chain's first flop samples the core reset's asynchronous
       assertion, but the stitching and the scan check did not count it as
       a crossing's first stage, so a chain could end on it.
     - low
     - Both count a flop whose D starts at a reset synchronizer's flop.
     - ``check_scan`` on c36's stitching lists the chain's first flop and
       passes
   * - 36
     - With two candidates equal up to a quarter turn, the text said that the
       slot always aborts. It aborts only when the twinned burst gives the
       strongest entry, and is done otherwise.
     - low
     - The specification states the outcomes. With the second search the
       slot aborts only when no other burst stands clear on the residual.
     - search unit slots ``twin_strong`` and ``twin_weak``, ``test=aborts``
   * - 37
     - Another candidate's correlation with the stronger burst, 0 to 2
       samples from it, is no longer suppressed. It can become P2, so the
       weaker burst is lost with the slot reported done (A on pattern 12 at
       185, B on pattern 1 at 34 with gain 0.35), or a single burst above
       THR_ABS is reported done.
     - low
     - Stated as a limit in the specification. It is far rarer than the
       close pairs that row 32 recovers. A check of the LS gains that
       rejects a second burst far below the first is left to the search's
       rework (row 20).
     - search unit slots ``ghost_far`` and ``single_ghost``

Second search
-------------

Rows 38 to 42 come from the review of the design study, rows 43 to 51 from
the review of the specification's text, each worked on a model of the rules
written from the text alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - One gain over P1's whole preamble holds the phase of its middle, so
       under a carrier offset of 1/1,000 to 1/500 cycle a symbol half an r4
       step of P1 is left at its start and the onset fires on it.
     - high
     - A gain from each preamble half, interpolated symbol by symbol.
     - model self-test, ``test=outcomes`` slot 0x76
   * - 39
     - The residual rounds were held to the first search's threshold, which
       the stronger burst's power set, so a weak residual peak was dropped.
     - high
     - The residual's own floor gives thr2 by the same rule.
     - ``test=second`` slot F0 (15 dB)
   * - 40
     - The tracker's path from the slicer through the error to the gain
       step missed the 12.0 ns cycle by 2.7 ns in a sketch.
     - medium
     - The step of symbol n first changes the gain of symbol n+3, so the
       path is pipelined over four cycles.
     - model self-test (step delay), search unit bench
   * - 41
     - The onset range t-4 to t+27 missed weaker bursts at 15 dB, whose
       onset fires up to 25 samples late.
     - medium
     - Positions t-16 to t+32.
     - ``test=second`` slots F0 and F9
   * - 42
     - The interface's bound on SLOTS_ABORTED (2,600 cycles after the
       slot's last sample) no longer held.
     - high
     - The bound is 4,103 cycles, from the counts of the RTL bench, and
       ``model/schedule.py`` fails when its worst case differs.
     - ``model/schedule.py``
   * - 43
     - From symbol 32 on, the tracker dropped the preamble's slope, so its
       step lagged a carrier ramp by about 11 degrees at 1/500 cycle a
       symbol, the onset fired on P1's residue and a later weaker burst
       fell outside the positions (S at NOM-96, W at NOM+74, 12 dB: none of
       20 found). At 3 dB the residue's ghost replaced a correct F2.
     - high
     - The tracker carries the slope, G(n) = G(n-1) + (g1 - g0) + 16 u(n-3),
       with a step of 1/16. A clipping stronger burst at exactly 1/500 is
       still lost in about half of such pairs, a stated limit.
     - ``test=outcomes`` slots 0x76 and 0x78, model self-test
   * - 44
     - Rule 1 of the choice kept a ghost F2 (the stronger burst on another
       candidate) over a correct R2, and reported a lone burst done with its
       ghost as P2.
     - medium
     - F2 is confirmed on the residual at its own position (2 C > thr2) or
       must reach 3/4 of P1. Lone bursts are aborted in 398 of 400 slots
       (0 before). The confirmation costs 6 of 400 pairs at 0 dB with the
       stronger burst at 1,200, a stated limit.
     - ``test=outcomes`` slot 0x77, ``test=second`` slot F5,
       ``test=nominal`` slot 0x30
   * - 45
     - The SLOTS_ABORTED bound was derived from estimated LS and pass
       overheads, and an abort at the choice was not said to belong to the
       search.
     - high
     - The counts come from the RTL bench and the interface names the
       choice as part of the search.
     - ``model/schedule.py``, ``test=aborts``
   * - 46
     - The slot schedule's text at one sample a cycle was wrong at two
       lanes (3,224 and 3,938 cycles alternate at NOM 700).
     - medium
     - The text gives the measured figures and ``model/schedule.py``
       checks NOM 700 at two lanes.
     - ``model/schedule.py``
   * - 47
     - With BURST_LEN below 32 the rebuild stopped inside the preamble, and
       the onset fired on its unremoved half (BURST_LEN 16: none of 15).
     - low
     - The rebuild covers max(BURST_LEN, 32) symbols.
     - ``test=outcomes`` slot 0x75
   * - 48
     - g_h reaches 2,048 with every product at -256, one over 12 bits.
     - low
     - g_h is held to 2,047.
     - model self-test
   * - 49
     - The text put position lo at least 48 samples after the onset is
       found. It is 40.
     - low
     - Corrected.
     - search unit bench
   * - 50
     - The text did not list the saved tracker state, the pattern register
       that a round uses, what that register holds after a slot cut short,
       or the grouping of rule 1, and left R2 and R3's start open.
     - low
     - Each is stated. A ready flag of each lane's pattern registers is
       cleared at every slot start, abort and round start.
     - ``test=second`` cut and reset slots, search unit bench
   * - 51
     - The second search adds about 69,000 um2 of cells (84,594 cells at
       synthesis against 74,224), which raises the utilization of the
       outline fixed at RTL freeze from 36.9% to 41.6% after global
       placement (about 47% after resizing), and the hub's density from
       51.3% to 58.3%.
     - high
     - None in the outline, which stays as frozen. The figure stands in
       ``signoff/pending`` as ``utilization``.
     - the floorplan check's utilization line

Lanes' gains and starting angles
--------------------------------

Row 52 is the fault seen at the ports that the change mends. Rows 53 to 56
come from the review of the change, worked on the reference model and the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 52
     - Pairs 12.0 dB apart with offsets within 1/2,000 cycle a symbol, the
       reset gains and three passes: lane B decided the weaker burst with
       under 1% symbol errors in 152 of 200 pairs on the model. Its loop
       had a quarter of lane A's gain, and every pass restarted it at B's
       LS angle, read under A's data.
     - high
     - Lane B's gains are raised by its gain shift s_B from the LS gains,
       each later pass starts at the angle of the lane's own preamble
       correlation in the pass before, and the integral is kept from one
       pass to the next. 200 of 200 pairs at 9.0, 10.8 and 12.0 dB.
     - ``test=weak`` case ``weak_lanes`` (65 pairs at 10.8 and 12.0 dB),
       ``model/lane_figures.py``
   * - 53
     - Lane B's pass 1 has only A's preamble removed, so its loop follows
       A's carrier, and a kept integral started its next pass from A's
       offset. With PASSES = 2, lane B had 10 and 14 of 896 symbols wrong
       in two pairs at 12.0 dB.
     - high
     - Lane B starts passes 1 and 2 with a zero integral and keeps the
       integral of pass 2 into pass 3. Lane B then has 0 and 2 wrong.
     - ``test=weak`` case ``kept_integral`` slots 81 and 82
   * - 54
     - The 24-bit integral wrapped. With the stronger burst at +0.00196
       cycle a symbol, above the 1/512 that it holds, lane A's integral
       wrapped in pass 3 and lane A had 47 of 896 symbols wrong.
     - medium
     - The integral saturates at 2^23 - 1. Offsets between 1/512 and the
       search's 1/500 remain a known limit of the specification (lane A 19
       and lane B 770 of 896 wrong in the same slot).
     - ``test=weak`` case ``kept_integral`` slot 83, a listed miss
       (``signoff/pending``, ``lane_offset_limit``)
   * - 55
     - The loop timing text still gave one pair of held gains for both
       lanes, while each lane holds its own raised gains, so stepping B's
       gain cells would have been planned once.
     - low
     - Corrected. Stepping B's ECO adds gain cells to each lane.
     - stepping B's ECO on run c40 (equiv passes)
   * - 56
     - The section Units gave the cell area and density from before the
       change.
     - low
     - It gives run c40's figures (87,369 cells, 42.6% after global
       placement, hub 59.6%).
     - run c40
