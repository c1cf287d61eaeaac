Ercolano-SIC specification
==========================

Ercolano-SIC resolves the colliding burst pairs of the hub's return link. A
contention slot of 2,048 samples holds two overlapping QPSK bursts. We find both
preambles with a bank of correlators, estimate both complex gains jointly by
least squares, and then demodulate both bursts side by side in two cancellation
lanes. Each lane subtracts the other burst's rebuilt signal before it derotates,
slices and tracks its own burst, for up to three passes. The last pass sends
four 6-bit soft bits per beat to the decoder.

The block is one flat level, ``ercolano``, on sky130hd with a 12.0 ns core
clock (``clk``), a 40.0 ns APB clock (``pclk``), ten SRAM macros and an
L-shaped outline. Ports, registers and resets are specified in the interface
document (Ercolano-SIC interface). The reference model (``model/``) implements
every rule below bit for bit and is the authority where this text is unclear.

Data flow
---------

.. code-block:: text

   smp_* --> ingress --> slot buffer 0 / 1 (4 x 512x32 each, port 0 writes)
                              | port 1 reads
              +---------------+-------------------------+
              |                                         |
        residual_tracker <-- gain of P1 (ls_solver)     |
              |                                         |
        corr_delay --> corr_lane x CORR_LANES           cancel_lane A, B <--> decision_store
         (saved copy)        |                                |
        search_ctrl --> peak_pair --> ls_solver --------------+--> egress --> sb_*
         (onset, range)      (P1, F2, R2, R3, choice)
              ^                            ^
              +------ pattern_lib ---------+          apb_regs <--> APB (pclk)

In the first search the residual tracker passes the samples through
unchanged. In the second search it takes P1's rebuilt burst off them.

Slot schedule
-------------

Samples arrive at one per two cycles on average, so a slot takes 4,096 cycles
to fill. Slot buffer 0 fills while slot buffer 1 is processed, and the roles
swap at each full slot. The buffer being filled is searched as soon as its
search window has landed, so the search of slot n+1 overlaps the passes of
slot n.

.. list-table::
   :header-rows: 1

   * - step
     - reads
     - cycles (CORR_LANES = 2, 16 candidates)
   * - fill
     - port 0 writes, one sample a sample
     - 4,096 at the nominal rate, 2,048 at one sample a cycle
   * - search window lands
     - samples NOM-96 to NOM+159
     - NOM+160 samples after the slot starts
   * - search
     - ceil(CAND_COUNT / CORR_LANES) rounds of 256 reads, port 1
     - 8 x 256 + 40 = 2,088
   * - second search
     - 32 + 256 + 7 x 48 reads at most, port 1 (section Second search)
     - at most 793
   * - joint LS
     - 64 sample reads, port 1
     - 194 from the end of the correlation, with both pattern loads
   * - passes, both lanes in lockstep
     - one sample a cycle a lane, port 1
     - 3,224 from one slot's pass start to the next at 3 x 1,024

The search, LS and pass counts are those of the RTL at two lanes, taken
from its testbench (the timed slot and the workload run), and the second
search's are its upper bounds. At three and four lanes we take the same 40
cycles of search overhead, which the testbench does not measure. Pass 1 starts 3 cycles after the LS ends,
when the slot has filled and the lanes are free. At 3 x 1,024 the passes
take 152 cycles more than the symbols themselves, and we have measured
that overhead at this size only.

The limit on the interval between the last beats of consecutive slots is
4,096 cycles (``slot_cycles``). At the nominal rate every interval is 4,096,
and at NOM = 700 the search and LS of two lanes end 699 cycles after the
fill, so pass 1 starts from the LS end. Ingress still never waits at the
nominal rate with 2 to 4 lanes. With samples offered on every cycle ingress
stalls (``smp_ready`` low) until the buffer that it must fill next is free,
and the binding step depends on the lanes. At four lanes the passes bind
and every interval is 3,224. At two lanes the 3,075 cycles of search and LS
from the window's landing bind every other slot, so at NOM = 700 the
intervals alternate between 3,224 and 3,938, which leaves 158 cycles of the
4,096 (3,224 and 3,334 at NOM = 96, 3,224 and 3,294 at three lanes and
NOM = 700). ``model/schedule.py`` checks these
intervals, the absence of an ingress wait at one sample every two cycles,
and the 699 cycles, at 2 to 4 lanes, NOM 96 and 700, and one sample every
one and two cycles.

Positions and slot outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Contention slots reach the block one at a time, and the next slot is not the
continuation of this one, so a slot's 2,048 samples are all that its bursts
have. Symbol k of a burst that starts at position t is read at t + 2k. A
position past 2,047 is *past the end*: it reads as a zero sample, gives zero
soft bits, and takes no part in the phase update or the gain re-estimation. A
1,024-symbol burst is therefore whole only when it starts at position 0 or 1.
At NOM = 96 bursts of up to 928 symbols are whole anywhere in the search window.
The lanes always run BURST_LEN symbols, so the slot rate is measured at 1,024.
This is our reading of the requirements, whose 1,024-symbol bursts,
2,048-sample buffers and 192-sample window cannot all hold at once.

Every slot has exactly one of three outcomes, counted in the status registers:

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - beats sent
   * - done
     - 2,048 samples, P1 and P2 found (section Second search), and a
       positive LS determinant
     - BURST_LEN beats, the last with ``sb_last``
   * - short
     - ``smp_tag`` changed before the slot's 2,048th sample
     - none
   * - aborted
     - a full slot without P1 or without P2, or with an LS determinant of
       zero or less
     - none

A short slot releases its buffer at once, and any search or LS on it is
abandoned. The sample with the new tag is sample 0 of a new slot in the same
buffer. An aborted slot releases its buffer when its search or LS ends. No
beat is ever sent for a short or aborted slot, so the decoder sees only whole
slots.

Configuration
~~~~~~~~~~~~~

Each slot buffer keeps its own snapshot of the configuration registers (NOM,
CAND, THRESH, LOOP, BURST), taken when sample 0 of its slot is written. The
search and the LS use the snapshot of the buffer that they read, and the
lanes use the snapshot of the slot in its passes. A register write therefore
applies from the next slot that starts after the write has completed.

Arithmetic
----------

All values are two's complement integers. ``>>`` is an arithmetic shift right
(floor), ``clamp(v, lo, hi)`` saturates, and ``mod`` is the non-negative
remainder. A QPSK symbol is coded in two bits, bit 0 set for a negative real
part and bit 1 set for a negative imaginary part, so code c stands for
d = (1 - 2 c[0]) + j (1 - 2 c[1]).

Rounding
~~~~~~~~

For a 12-bit sample component v:

* ``r4(v) = clamp((v + 128) >> 8, -8, 7)`` feeds the correlators.
* ``r8(v) = clamp((v + 8) >> 4, -128, 127)`` feeds the LS estimator and the
  lanes.

Patterns
~~~~~~~~

The pattern library holds 128 patterns of 32 symbols. Symbol m of pattern k is
bits [2(m mod 4)+1 : 2(m mod 4)] of byte 8k + (m div 4). The candidates of a
search are the patterns (CAND_BASE + j) mod 128 for j = 0 to CAND_COUNT-1.
Two candidates that are equal, even after a rotation by a multiple of a
quarter turn, give equal correlation magnitudes at every position. When a
burst on one of them gives the strongest entry, its image is F2. When the
residual holds no other clear peak, the choice keeps F2, the LS determinant
is zero and the slot is aborted. Otherwise the other burst is found on the
residual and becomes P2 (section Second search). When it is the weaker
burst, the pair is found on whichever twin comes first in candidate order. A
search should therefore not offer such candidates together.

Correlation
~~~~~~~~~~~

For candidate pattern p and position t, with x the r4-rounded samples, the
two samples of each symbol are summed before the correlation,

.. code-block:: text

   s(t)   = x(t) + x(t + 1)
   C(t)   = sum over m = 0..31 of conj(p[m]) * s(t + 2m)
   mag(t) = |Re C(t)| + |Im C(t)|                       (0 to 1,024)

The sum matches the two-sample symbol, so the peak is unique at the burst's
start, where a single sample a symbol would give equal values at t and t+1.

A lane evaluates every position of the window, t = NOM-96 to NOM+96 in
increasing order, and keeps the two strongest local peaks. A value m(t) is a
local peak when m(t) >= m(t-1) and m(t) >= m(t+1). At t = NOM-96 only m(t+1)
is compared, and at t = NOM+96 only m(t-1). Equal neighbours both pass, and
the rules below keep the earlier one. Only local peaks are ranked, because the
two-sample sum gives a half-height value one sample before each burst's start,
which could otherwise replace a weaker burst's peak up to D samples earlier.
A peak is a pair (mag, t). With D = 3 the suppression distance, each local
peak (m, t) updates the best peak b1 and the second peak b2 as follows (a
comparison with an empty peak always succeeds):

1. If m > b1.mag: when t - b1.t <= D, b1 becomes (m, t) and b2 is kept;
   otherwise b2 becomes b1 and b1 becomes (m, t).
2. Else, if t - b1.t > D and m > b2.mag, b2 becomes (m, t).
3. Else the value is dropped.

Peak pairing
~~~~~~~~~~~~

The noise floor is taken over the samples that the search reads,

.. code-block:: text

   floor = sum over t = NOM-96..NOM+159 of (|x_i(t)| + |x_q(t)|)      (r4 samples)
   thr   = max(THR_ABS, (floor * THR_REL) >> 8)

The lanes' peaks are then offered to the pairing in the order of candidate
index j, b1 before b2 of each candidate, whatever the number of lanes. An entry
e = (m, t, k) with m <= thr, or an empty peak, is dropped. Otherwise, with
P1 and P2 the best and second entries so far, e is near P when both have the
same pattern (k = P.k) and ``|t - P.t| <= D``:

1. If m > P1.mag: P1 becomes e, and P2 becomes the old P1 unless the old P1
   was near e, in which case P2 is kept. If the new P2 is then near e, P2 is
   emptied.
2. Else, if e is not near P1 and m > P2.mag, P2 becomes e.
3. Else e is dropped.

Nearness compares entries of one pattern only, because two bursts of
different patterns can start 0 to D samples apart. The cost is that another
candidate's correlation with the stronger burst, 0 to D samples from it, is
no longer suppressed. When it outranks the weaker burst's peak it becomes P2,
and the slot is reported done with the weaker burst lost, or a single burst
above THR_ABS is reported done instead of aborted. This is far rarer than the
close pairs that the rule recovers.

If P1 is empty the slot is aborted. Otherwise the second search below
replaces P2, and the bursts of P1 and its P2 go to the LS estimator. If that
P2 is empty the slot is aborted. Because the order of entries does not depend
on CORR_LANES, the result does not either.

Second search
~~~~~~~~~~~~~

The stronger burst's preamble and data correlate with the other candidates
at half to two thirds of its own peak. In the entries of the first search a
weaker burst more than about 5 dB down therefore loses to such an entry, and
at 12 dB its own peak is mostly not among the entries at all. We therefore
take P1's burst off the samples and search again around the place where the
remaining burst starts. Below, F2 is the P2 of the first search, which may
be empty, and P1 is the burst at start tP with pattern p. The second search
runs for every slot whose P1 is not empty.

Gain of P1
^^^^^^^^^^

The gain is taken from each half of P1's preamble, with y the r8-rounded
samples and h = 0, 1:

.. code-block:: text

   ca_h = sum over m = 16h..16h+15 of conj(p[m]) * y(tP + 2m)
   g_h  = (min((ca_h_re + 1) >> 1, 2047), min((ca_h_im + 1) >> 1, 2047))

g_h is the least-squares gain of one half (Raa = 32), in the Q.4 units of
section Joint least squares. The only value past 12 bits is 2,048, when every
product is -256 (both components at -128 after r8 and the pattern at -1-j),
so only the upper bound is needed. The gain of preamble symbol n interpolates
the two halves, whose centres are symbols 8 and 24, and extends them to both
ends. Per component,

.. code-block:: text

   G(n) = 16 g0 + (n - 8) (g1 - g0)            n = 0..31   (18 bits)
   g(n) = clamp(G(n) >> 4, -2048, 2047)

so G(0) = 16 g0 - 8 (g1 - g0), and each later symbol adds the slope
g1 - g0. One gain over the whole preamble holds the phase of its middle.
Under a carrier offset of 1/1,000 to 1/500 cycle a symbol it leaves half an
r4 step of P1 at P1's start, where the onset below would then fire.

Rebuild and residual
^^^^^^^^^^^^^^^^^^^^

The residual w is formed for s = NOM-96 to NOM+159 in increasing order,
with x the 12-bit sample, k = s - tP and NR = max(BURST_LEN, 32) the
symbols rebuilt:

.. code-block:: text

   if k < 0 or (k >> 1) >= NR:
       w(s) = x(s)
   else:
       n    = k >> 1
       r(n) = g(n) d(n) = (g_re d_re - g_im d_im, g_re d_im + g_im d_re)
       w(s) = clamp(x(s) - r(n), -2048, 2047)                 per component
   v(s) = r4(w(s))                                            per component

Every burst is sent with its whole 32-symbol preamble, which the LS and the
lanes read even when BURST_LEN is shorter, so the rebuild covers it too. Both
samples of symbol n take the same r(n). The decisions are the preamble,
d(n) = p[n] for n < 32, and from symbol 32 on they are sliced from the even
sample with the top five bits of the gain:

.. code-block:: text

   L  = bit length of max(|g_re(n)|, |g_im(n)|)               (0 for 0)
   sh = max(0, L - 4)
   c  = (g_re(n) >> sh, g_im(n) >> sh)                        (-16 to 15)
   y  = r8(x(tP + 2n))
   z  = (c_re y_re + c_im y_im, c_re y_im - c_im y_re)
   d(n) = (z_re < 0 ? -1 : 1, z_im < 0 ? -1 : 1)

From symbol 32 on, G keeps adding the preamble's slope and a
decision-directed step, with e(n) = x(tP + 2n) - r(n) the error of the even
sample (not clamped):

.. code-block:: text

   u(n) = ((e_re(n) d_re(n) + e_im(n) d_im(n)) >> 4,
           (e_im(n) d_re(n) - e_re(n) d_im(n)) >> 4)
   G(n) = clamp(G(n-1) + (g1 - g0) + 16 u(n-3), -2^17, 2^17 - 1)     n >= 32
   g(n) = clamp(G(n) >> 4, -2048, 2047)

The slope follows a carrier ramp (at 1/500 cycle a symbol the gain turns by
0.72 degrees a symbol), so the step only has to remove what the straight
line misses. A step alone trails such a ramp, and the onset then fires on
P1's residue before a weaker burst that starts late. The step of 1/16 is a
compromise: with the slope, a step of 1/32 still lost such bursts at 1,200 a
component and 1/500, and 1/8 lost more pairs at 6 dB to the weaker burst's
jitter on the gain.

The step of symbol n is added after symbol n+2 has been decided, and it
first changes G(n+3). The path from the slicer through the error and the
step is too long for one 12.0 ns cycle, and this delay lets it be pipelined
over four. The steps of preamble symbols 29 to 31 enter G(32) to G(34). The
rebuild ends at NR symbols and at NOM+159, whichever comes first.

The residual's own floor and threshold follow the rule of section Peak
pairing, because the first threshold was set by the stronger burst's power:

.. code-block:: text

   floor2 = sum over s = NOM-96..NOM+159 of (|v_i(s)| + |v_q(s)|)
   thr2   = max(THR_ABS, (floor2 * THR_REL) >> 8)

Onset and positions
^^^^^^^^^^^^^^^^^^^

The onset t is the least position from NOM-96 to NOM+152 at which eight
floor terms of the residual reach 8. The residual rounds cover the positions
lo to hi:

.. code-block:: text

   f(s) = |v_i(s)| + |v_q(s)|
   t    = least t with f(t) + f(t+1) + ... + f(t+7) >= 8
   lo = max(NOM-96, t - 16)
   hi = min(NOM+96, t + 32)                                   (at most 49)

If there is no onset, or lo > hi, R2 and R3 are empty and no residual round
runs. At 15 dB the weaker burst lifts f by less than one r4 step a sample,
and the onset fires up to about 25 samples after its start. The positions
after t cover the other error, in which P1's residue fires the onset before
the weaker burst.

Residual rounds and the choice
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For each candidate, in the order of section Peak pairing, the magnitudes of
section Correlation are formed on v at positions lo to hi. The local-peak
test, with one neighbour at lo and at hi and none when lo = hi, and the
two-peak rule of section Correlation give b1 and b2. These entries are
offered in candidate order, b1 before b2. An empty entry, an entry with
m <= thr2 and an entry near P1 (same pattern and ``|t - P1.t| <= D``) are
dropped. The rest pass through the pairing rule of section Peak pairing, in
which R2 takes the place of P1 and R3 that of P2. Both start empty, and P1
and F2 take no part.

When F2 is not empty, its own pattern is also correlated with v at F2.t
alone during the residual pass, which gives its confirmation C (the mag of
section Correlation, 0 to 1,024).

F2 is kept as P2 when F2 is not empty and either of these holds:

* Rule 1: (2 F2.mag >= P1.mag) and (2 C > thr2 or 4 F2.mag >= 3 P1.mag)
  and (R2 is empty or (R3 is not empty and
  16 (R2.mag - R3.mag) < 5 R2.mag)).
* Rule 2: R2 is not empty and R2.k = F2.k and ``|R2.t - F2.t| <= D``.

Otherwise P2 is R2, which may be empty. Rule 1 keeps F2 when the bursts are
near equal in power, because the decision-directed rebuild of P1 then fails
and the residual has no clear peak. An F2 that is another candidate's image
of P1 scores up to about two thirds of P1.mag, but once P1 is taken off it
leaves C near zero, so it needs its confirmation. Near equal powers the
failed rebuild can take the weaker preamble off as well, so an F2 within
3/4 of P1.mag is kept without it. Rule 2 keeps F2 when both searches found
one burst but the residual's peak moved by a sample, which happens when the
samples clip. The LS then reads the original samples, as in section Joint
least squares.

Second search schedule
^^^^^^^^^^^^^^^^^^^^^^

The second search reads port 1 of the buffer that the first search read, and
the correlator lanes run the residual rounds. Each lane has a load register,
which the pattern loader writes, and an active register, which its taps read.
A round starts by copying every lane's load register to its active register,
and it starts only when the loads of all its patterns have completed in the
current slot. A ready flag per lane, set when its load completes, is cleared
at every slot start, at an abort and at every round start, so a pattern
loaded for a slot that was cut short never reaches the next slot's rounds.

Round 1 of the residual (candidates 0 to CORR_LANES-1) runs during the
residual pass itself. Its patterns load during the last round of the first
search, when the load registers are otherwise idle. The lanes update their
peaks only at positions lo to hi, which are known in time because the onset
is found when sample t+7 enters the line and position lo completes with
sample lo+63, at least 40 samples later.

When position lo completes, the line and the tracker's state after sample
lo+63 are saved in the same cycle. The state is every value from which the
tracker forms v for sample lo+64 on:

* G, both components.
* The steps u of the last three decided symbols, not yet added to G.
* r(n) of the current symbol, which an odd sample lo+64 reuses.
* The position of sample lo+63, which gives the symbol count, the sample's
  parity and whether the rebuild has started or ended.

The slope g1 - g0 and P1's pattern do not change after the gain pass and
are not saved. Each later round restores the line and the state, drops the
samples in flight in the read and tracker pipelines, and reads only samples
lo+64 to hi+63, so every round sees exactly the v of the residual pass. A
skew of one sample between the copy and the state would shift every later
round. The next round's patterns load, 12 cycles each, while a round reads.
The entries of round 1 are offered after the residual pass's last floor
term, when thr2 is known.

F2's pattern loads into the LS estimator's second pattern register right
after P1's, while the gain pass reads its samples. One accumulator pair
(32 signed additions of the two-sample sum, about 150 cells) forms C from it
on v as the residual pass streams samples F2.t to F2.t+63, so C is ready
when the pass ends.

With R = ceil(CAND_COUNT / CORR_LANES) and P = hi - lo + 1 positions, the
steps take at most:

.. list-table::
   :header-rows: 1

   * - step
     - port 1 reads
     - cycles, at most
   * - gain pass, from the end of the first pairing to the residual pass's
       first read
     - P1's pattern load into the LS estimator, then tP + 2m, m = 0..31,
       with F2's pattern load
     - 55
   * - residual pass with round 1, to the end of round 1's entries
     - NOM-96 to NOM+159, one a cycle
     - 274
   * - each of rounds 2 to R
     - restore, then lo+64 to hi+63, one a cycle
     - max(P + 17, 12 CORR_LANES)
   * - choice
     -
     - 2

With 16 candidates and 49 positions this is 793, 661 and 529 cycles at 2, 3
and 4 lanes. With no onset, or lo > hi, rounds 2 to R do not run. The final
LS keeps P1's pattern from the gain pass and loads only P2's.

A slot cut short during the second search abandons it at once, as during the
first search. The choice belongs to the search, so if it leaves P2 empty the
slot is aborted when the choice ends, and SLOTS_ABORTED counts it then.

Known limits
^^^^^^^^^^^^

We measured the search on the reference model with the signals of the
weak-burst run: NOM = 96, BURST_LEN = 928, the stronger burst at 800 a
component, the weaker one below it, random patterns among the 16 candidates,
random phases, starts at least 8 samples apart anywhere in the window, and
noise sigma 20. A pair counts when both bursts are found at their exact
start with their pattern. Each figure is of 400 pairs.

.. list-table::
   :header-rows: 1

   * - carrier offsets within
     - 0 dB
     - 3 dB
     - 6 dB
     - 9 dB
     - 12 dB
     - 15 dB
   * - 1/2,000 cycle a symbol
     - 398
     - 388
     - 397
     - 400
     - 399
     - 396
   * - 1/500 cycle a symbol
     -
     -
     - 397
     -
     - 397
     -

With the stronger burst at 1,200, 1,600 and 1,760 a component and offsets
within 1/500, 197, 186 and 190 of 200 pairs are found at 3 dB, and 199, 198
and 196 of 200 at 12 dB. The remaining limits are these:

* Bursts 0 to 3 dB apart. The rebuild of P1 fails near equal powers, so the
  choice keeps F2 there, and the first search's own losses remain (2 and
  12 of 400 pairs at 0 and 3 dB). A failed rebuild can also take the weaker
  preamble off, so a real F2 below 3/4 of P1.mag can fail its confirmation.
  At 1,200 a component, 0 dB and offsets within 1/2,000 this costs 6 of 400
  pairs (393 against 399 without the confirmation).
  The lanes' own limit at these powers is given under Cancellation lane.
* A stronger burst that clips under the largest offset. With the stronger
  burst at NOM-96 at exactly 1/500 cycle a symbol and the weaker one 12 dB
  down at NOM+74, the pair is found in 100 of 100 slots at 800 and 99 at
  1,200 a component, but in only 48 and 53 at 1,600 and 1,760. The samples
  clip whenever the burst's phase turns near 45 degrees, which no gain can
  rebuild, and the onset then fires on the residue (slot 0x78 of the
  ``outcomes`` case). At 1/1,000 all 100 are found at both levels.
* The weaker burst's decisions with two passes. The joint LS and lane B's
  first pass read the weaker preamble under the stronger burst's data, and
  only pass 3 starts from an angle read with A's decisions removed. With
  BURST_LEN = 928, the reset gains, offsets within 1/2,000 and three passes,
  lane B decides the weaker burst with under 1% symbol errors in all 200
  pairs at 9.0, 10.8 and 12.0 dB and in all 199 found at 15 dB. With
  PASSES = 2 it does so in 199 and 186 of 200 at 9.0 and 12.0 dB
  (``model/lane_figures.py``, 200 pairs a level). Stepping B's figures are
  given in section Stepping B option.
* Offsets between 1/512 and 1/500 cycle a symbol. The search is specified
  to 1/500, but the lanes' integral saturates just below 1/512 (section
  Cancellation lane), so the proportional path carries the rest with a
  standing phase error. Lane B's first two passes decide on lane A's
  pass-1 decisions, and those are wrong while lane A pulls in. With the
  stronger burst at +0.00196 and the weaker one 12.0 dB down with no offset
  and three passes, lane A has 19 and lane B 770 of 896 symbols wrong (slot
  83 of the bench's ``kept_integral`` case).
* A single burst is reported done in 2 of 400 slots, and in 3 of 200 at
  1,760 a component with offsets within 1/500, when the residue of its
  rebuild confirms its image on another candidate or gives an R2. Noise
  alone is aborted in every slot.
* Weaker bursts that r4 cannot see. With the stronger burst at 400 a
  component, a weaker burst 12 dB down is about 100, below half an r4 step,
  and the pair is found in 36 of 200.
* Three bursts. The onset finds the earliest remaining burst, not the
  strongest.
* Pulse shaping or multipath would leave a larger residue at P1's start than
  the rectangular pulses of the reference model, and can move the onset
  ahead of the weaker burst.

Joint least squares
~~~~~~~~~~~~~~~~~~~

The bursts are modelled with rectangular pulses of two samples, so burst A's
known signal at position t is a(t) = pA[(t - tA) >> 1] for 0 <= t - tA < 64
and zero elsewhere, and likewise b(t). The estimator reads the 64 instants
t = tA + 2m (m = 0..31) followed by t = tB + 2n (n = 0..31), with y the
r8-rounded samples, and accumulates

.. code-block:: text

   Raa = sum |a(t)|^2      Rbb = sum |b(t)|^2      Rab = sum conj(a(t)) b(t)
   ca  = sum conj(a(t)) y(t)                       cb  = sum conj(b(t)) y(t)
   det = Raa * Rbb - |Rab|^2
   numA = Rbb * ca - Rab * cb
   numB = Raa * cb - conj(Rab) * ca

If det <= 0 the slot is aborted. Each component of each gain is

.. code-block:: text

   g = sign(num) * ((|num| * 16 + (det >> 1)) div det), clamped to -2048..2047

so the gains are in units of 1/16 of an r8 sample (Q.4). Burst A is then the
one with the larger gr^2 + gi^2 (P1 on a tie) and burst B the other one, because
interference can lift the weaker burst's correlation peak above the stronger
one's. The LS angle of each burst is angle(gr << 2, gi << 2), the 12-bit angle
(4,096 units a turn) that ten steps of vectoring CORDIC give for a pair (x, y)
of 14-bit values:

.. code-block:: text

   a = 0
   if x < 0: x = -x, y = -y, a = 2048
   for i = 0..9:
       if y >= 0: x, y, a = x + (y >> i), y - (x >> i), a + ATAN[i]
       else:      x, y, a = x - (y >> i), y + (x >> i), a - ATAN[i]
   angle = a mod 4096
   ATAN = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1

Lane B's gain shift s_B is the number of k in {1, 2, 3} for which
|gA|^2 >= 2^(2k-1) |gB|^2, with |g|^2 = gr^2 + gi^2 of the ordered gains, so
it is log2(|gA| / |gB|) rounded and held to 0..3. Lane A's shift s_A is 0.

Phase table
~~~~~~~~~~~

An 8-bit phase f = 64q + i (q the quadrant, i = 0..63) stands for 2 pi f / 256.
The one-quadrant table holds ``C[i] = round(63 cos(2 pi i / 256))`` and
``S[i] = round(63 sin(2 pi i / 256))``, 6-bit unsigned. Derotating a sample w
(components clamped to -127..127) by f first turns it by -q quarter turns,

.. code-block:: text

   q = 0: (wr, wi)     q = 1: (wi, -wr)     q = 2: (-wr, -wi)     q = 3: (-wi, wr)

and then ``zr = wr' C[i] + wi' S[i]``, ``zi = wi' C[i] - wr' S[i]``. Rotating
forward by f uses (cos, sin) = (C, S), (-S, C), (-C, -S), (S, -C) for
q = 0, 1, 2, 3.

Cancellation lane
~~~~~~~~~~~~~~~~~

Lane A runs burst A and lane B runs burst B, for passes 1 to PASSES, both on
symbol n in the same cycle. Below, X is the lane's own burst and Y the other
one. For symbol n of a pass:

.. code-block:: text

   t    = tX + 2n
   past = t >= 2048
   x    = past ? 0 : r8(sample(t))
   r    = rebuilt Y at t (below), zero when past
   w    = clamp(x - r, -127, 127)                          per component
   f    = acc >> 16                                        8-bit table phase
   z    = derotate(w, f)
   d    = slicer(z): dr = (zr < 0) ? -1 : 1, di likewise
   e    = past ? 0 : dr * zi - di * zr                     phase error
   acc  = (acc + (e << KPX) + (integ >> 8)) mod 2^24
   integ = clamp(integ + (e_prev << KIX), -2^23, 2^23 - 1), then e_prev = e
   soft = past ? (0, 0) : (clamp(zr >> SB_SHIFT, -32, 31), clamp(zi >> SB_SHIFT, -32, 31))

The new integ uses the previous symbol's error, so that the integral path
leaves the one-cycle loop. Note that acc and integ are updated together from
their old values. Because e grows with the lane's own amplitude, each lane
takes its own gains, KPX = min(KP + sX, 7) and KIX = min(KI + sX, 7), with sX
its gain shift (section Joint least squares). Lane B's loop therefore has
about the gain of lane A's.

The integral holds a carrier offset of up to 2^23 / 2^32, just below 1/512
cycle a symbol, which is less than the 1/500 that the search is specified
for. integ saturates
there instead of wrapping, so under a larger offset the loop keeps its
largest integral step and the proportional path carries the rest with a
small standing phase error. A wrapped integral would turn a full positive
offset into a full negative one.

At the start of every pass, acc is the pass's starting angle of X shifted
left by 12 and e_prev is zero. In pass 1 the starting angle is X's LS angle
and integ is zero. Each later pass takes its starting angle from the lane's
own preamble in the previous pass's input. It also keeps the integ that the
lane's previous pass ended with, so that the loop starts on the carrier
offset that it has already found, but only after a pass in which the loop
followed its own burst:

* Lane A keeps its integ from pass 1 on, since A is the stronger burst in
  every pass's input.
* Lane B starts passes 1 and 2 with integ zero, and its pass 3 keeps the
  integ of pass 2. In pass 1 its input still holds A's data, so its loop
  follows A's carrier and ends with A's offset. Pass 2 is the first whose
  input has A's decisions removed.

For n < min(32, BURST_LEN) the lane accumulates

.. code-block:: text

   C = C + conj(pX[n]) * w

where pX[n] = a + jb is X's known symbol, so C gains (a wr + b wi) +
j (a wi - b wr), and each component of C stays within -8,128..8,128. A past
symbol has w = 0. The next pass starts from angle(Cr, Ci), or from this
pass's own starting angle when C = 0. The angle is found while the amplitude
A below is divided, so it adds no cycle to the pass.

The rebuilt other burst uses Y's symbol index m = (t - tY) >> 1. Lane B
rebuilds A from A's decisions from pass 2 on, but lane A rebuilds B from B's
decisions only from pass 3 on, because B's pass-1 decisions were taken under
A's full interference and are mostly wrong when the bursts overlap.

* Decisions in use, 0 <= m < BURST_LEN: Y's decision of the previous pass with
  its re-estimated amplitude AY and its interpolated phase fY(m),
  ``r = (AY * (dY[m] * rot(fY(m))) + 512) >> 10`` per component.
* Decisions not in use, 0 <= m < 32: Y's preamble with its LS gain,
  ``r = ((gY * pY[m]) + 8) >> 4`` per component, where
  gY * p = (gr a - gi b) + j (gr b + gi a) for p = a + jb.
* Every other m: r = 0. Once the decisions are in use, the preamble is no
  longer rebuilt, even for BURST_LEN <= m < 32.

Lane A's input is the same in passes 1 and 2, but its pass 2 starts from its
re-estimated angle and with the integral of pass 1. Lane B's pass 2 starts
from an angle read with only A's preamble removed and from a zero integral,
and its pass 3 is the first to start from an angle read with A's decisions
removed. PASSES = 2 therefore cancels A from B but not B from A, and lane B's
last pass then starts from an angle read under A's data.

Cancellation works best with the bursts 6 dB or more apart, and near equal
powers it removes part of the errors. A 180-degree slip of a lane's loop inside a 64-symbol segment makes the
interpolated phase sweep through that segment, so the other lane's rebuild can
leave up to twice the burst's amplitude for up to 41 symbols.

We measured the carrier offset that the lanes track on the reference model at
the reset gains (KP 3, KI 2), with B 4.4 dB below A (tA = 150, tB = 20, 928
symbols, noise sigma 20 per component, random phases), with
``model/lane_figures.py --fixed``. In 20 slots whose search found both
bursts, B is resolved (at least 95% of its soft-bit signs right) in 16 to 19
with an offset of 1/8,000 to 1/1,000 cycle a symbol on B alone, against 16
without offset. When A carries the same offset, B is resolved in 16 slots at
both 1/4,000 and 1/2,000.

In each pass a lane stores its decision code for every symbol, its phase
``P[j] = acc >> 12`` (12 bits) at every symbol n = 64j, before the update, and
its phase after the update of the last symbol, ``P_end = acc >> 12``. It also
accumulates the amplitude over the symbols that are not past the end,
``S += dr zr + di zi`` and ``Nv += 1``. At the end of the pass

.. code-block:: text

   A = Nv == 0 ? 0 : min(4095, (8 * max(S, 0) + (63 Nv >> 1)) div (63 Nv))

The phase of Y at symbol m interpolates the stored phases, with j = m >> 6,
r = m mod 64, J = ceil(BURST_LEN / 64) entries and L = BURST_LEN - 64 (J - 1)
symbols in the last segment. The last segment runs from P[J-1] towards P_end,
so its change is scaled to 64 symbols first:

.. code-block:: text

   dL    = wrap12(P_end - P[J-1])
   sL    = clamp(sign(dL) * ((|dL| * 64 + (L >> 1)) div L), -2048, 2047)
   delta = j + 1 < J ? wrap12(P[j+1] - P[j]) : sL
   fY(m) = ((P[j] + ((delta * r) >> 6)) mod 4096) >> 4

wrap12 reads a value as a signed 12-bit number. With L = 64, sL equals dL, and
a burst of 64 symbols or fewer is interpolated from its starting phase towards
P_end. The clamp limits the last segment to the half turn per 64 symbols that
the other segments can express, which a short last segment can exceed at high
loop gains.

Only the last pass sends soft bits. Beat n carries {B.Q, B.I, A.Q, A.I} of
symbol n, and ``sb_last`` marks beat BURST_LEN-1.

Stepping B option
~~~~~~~~~~~~~~~~~

Stepping B counts the symbols of each pass in one shared 6-bit counter, which
stops at 48. From symbol 48 of each pass, each lane's KPX and KIX are replaced
by max(KPX - 2, 0) and max(KIX - 2, 0), so both loop gains drop by a factor of
four when KPX and KIX are at least 2. The model takes this as an option; stepping A
does not have it.

Stepping B tracks a smaller offset. At the reset gains lane A drops to KP 1
and KI 0 at symbol 48 of every pass, after which its integral grows slowly,
and each later pass starts with the integral of the pass before. In the slots
measured under Cancellation lane it resolves B in 19 of 20 at 1/4,000,
1/2,000 and 1/1,000 cycle a symbol on B alone and in 17 without offset, and in
18 and 16 at 1/8,000 and 1/4,000 on both bursts. KP 5 and KI 4 resolve B in
15 of 20 at 1/1,000 on B alone and in 14 without offset. With both bursts at
offsets within 1/2,000, the signals of section Known limits and three passes,
stepping B decides the weaker burst with under 1% symbol errors in 189, 196
and 184 of 200 pairs at 12.0, 10.8 and 9.0 dB, and the stronger one in 200,
200 and 179 (``model/lane_figures.py --stepping-b``).

Units
-----

The block is planned at about 74,000 cells. The flat synthesis with two
correlator lanes has 74,231 cells, among them the 195 clock gates that
synthesis adds (run p26). The requirements give about 39,000 cells as an estimate,
and CORR_LANES is already at the count of its range that comes nearest it,
so the plan takes the measured units below, with no function cut and no
logic added. The cells value of the locked limits (78,000) is not the planned
size. The size check allows 1.5 times that value, so it is a ceiling on
synthesis.

The unit counts were taken from a synthesis that keeps each unit apart, with
the flow's mapping, at commit 379c2cb. That count is 83,176 cells in all, with
three correlator lanes. The flat synthesis of the flow optimizes across units
and gives 72,371 (run p3). The first estimates, made before any synthesis,
are kept beside them.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - first estimate
     - cells
   * - ingress
     - ``ingress``
     - slot framing, write position, short-slot detection
     - 900
     - 169
   * - slot buffers
     - ``slot_buffer``, ``sram_512x32``
     - eight macros with their address, write and read-capture registers and
       the read muxes, read latency 4 cycles
     - 3,000
     - 1,867
   * - delay line
     - ``corr_delay``
     - 64 samples rounded to 4-bit I and Q
     - 1,200
     - 775
   * - correlator lanes
     - ``corr_lane`` x 2 (3 when counted)
     - 32 taps, adder trees, magnitude, two best peaks
     - 4,500 each
     - 5,730 each
   * - search control and pairing
     - ``search_ctrl``, ``peak_pair``, ``search_engine``
     - rounds, pattern loads, noise floor, threshold and pairing
     - 2,800
     - 2,129
   * - joint LS estimator
     - ``ls_solver``, ``serial_divider``, ``cordic_angle``
     - normal equations, divider, angles, order of the bursts
     - 5,500
     - 6,946
   * - cancellation lanes
     - ``cancel_lane`` x 2 with ``phase_loop``, ``phase_store``,
       ``phase_table``, ``amplitude_divider``
     - rebuild and subtract, derotate, slice, phase loop, gain
       re-estimation, soft bits
     - 4,500 each
     - 23,670 each (loop 10,367)
   * - pass control and decision store
     - ``pass_ctrl``, ``decision_store``, ``lane_engine``
     - pass sequencing, read skew, decision bytes
     - 600 (decision store)
     - 1,126
   * - pattern library
     - ``pattern_lib``, ``sram_1024x8``
     - APB byte access, pattern loads for three clients
     - 500
     - 291
   * - egress
     - ``egress``
     - 32-entry FIFO near the south pins
     - 700
     - 2,875
   * - registers
     - ``apb_regs``, ``cdc_handshake``, ``sync_2ff``, ``sync_reset``,
       ``reset_delay``
     - APB map, crossings, status, reset synchronizers, the library
       writer's delayed reset
     - 1,500
     - 910
   * - slot control
     - ``slot_ctrl``
     - buffer roles, configuration snapshots, search and lane starts,
       outcome counters
     - 800
     - 1,560

The flow's flat synthesis of the reworked loop with two lanes has 73,720
cells before the clock gates (run p24), 3,900 fewer than with three.

The second search adds 10,370 cells and about 69,000 um2 at synthesis (84,594
cells in all, against 74,224 without it), most of them in the residual
tracker (4,164 cells), the saved copy of the line in ``corr_delay`` (1,550)
and the residual confirmation (386). On the outline fixed at RTL freeze this
raises the utilization after global placement from 36.9% to 41.6%, about
47% after resizing, and the hub's density after global placement from 51.3%
to 58.3%.

The lanes' own starting angles and gain shifts add 2,775 cells and about
15,400 um2 at synthesis (87,369 cells in all): the lane engine's shared
CORDIC (801 cells), each lane's preamble correlation and held angle, and the
LS estimator's gain shift (the estimator grows from 3,801 to 4,225 cells).
Run c40 laid them out with the committed flow (4048d46). It measured a
utilization of 42.6% after global placement and a hub density of 59.6% after
global placement and 73.8% after the tree and its repair, against the
specification's 46% after resizing and 55% over the hub. The integral's
saturation and lane B's own integral clear then add 143 cells and about
530 um2 at synthesis (87,512 cells in all), which have not been laid out.

The cancellation lanes are five times their first estimate. The phase loop
alone takes 10,367 cells a lane, because it forms the four decision
candidates and their table selects in parallel to close in one cycle, and the
phase store holds 384 bits a lane in flops. Egress is four times its estimate
because every FIFO entry carries its slot's tag.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - port 0 (rw)
     - port 1 (r)
   * - slot buffer 0
     - 4 x sky130_sram_2kbyte_1rw1r_32x512_8
     - ingress writes
     - search, LS and lane reads
   * - slot buffer 1
     - 4 x sky130_sram_2kbyte_1rw1r_32x512_8
     - ingress writes
     - search, LS and lane reads
   * - pattern library
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - APB writes and reads
     - pattern and known-symbol loads
   * - decision store
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - lane writes
     - lane reads

Read data come out after the falling edge and are captured at the next rising
edge in registers beside the macro. Everything after the capture is pipelined
with a fixed latency, and no register between a macro and egress ever holds or
repeats a sample.

A lane reads samples t, t+2, t+4 and so alternates between two macros. The
lanes can meet on one macro only when tA and tB are equal mod 4, and then they
meet in every cycle. In that case lane B's read is issued one cycle early into
a one-entry skew register, so that no macro sees two reads in one cycle and
both lanes still take symbol n in the same cycle.

The decision store holds 2 pass parities x 2 bursts x 1,024 symbols x 2 bits,
four symbols a byte, at address {parity, burst, n div 4}. Symbol n sits in
bits [2(n mod 4)+1 : 2(n mod 4)]. Each lane writes one byte every four cycles
on port 0. Lane B's bytes pass through a two-entry queue, so the two lanes
never write in one cycle even when a short last group follows a full one.
Each lane reads the other burst's previous-pass bytes on port 1 into a
two-byte prefetch, lane A on even cycles and lane B on odd ones. A write and a
read never meet on one address because they use different parities.

Pattern loads (eight bytes a pattern, for the correlator lanes and the LS
estimator) and known-symbol loads (the lanes' eight bytes of the other burst's
preamble at the start of pass 1) share library port 1 through a fixed-priority
arbiter: the search engine first (its correlator and LS loads never overlap),
then lane A, then lane B. When an APB write on
port 0 and a load on port 1 address the same byte in one cycle, the load waits
one cycle, because the macro's read result is undefined then. The load
therefore always returns the new byte.

The phase store of each lane holds its own 16 phases of the current pass and of
the previous pass in registers (2 x 16 x 12 = 384 bits a lane). It also holds
sL of the lane's latest pass (12 bits), found by a serial division in the 12
cycles after the last symbol leaves the loop, while the amplitude divider
runs, so the pass interval does not change. One sL register serves both
passes, because the lanes run in lockstep and the other lane's last read of a
pass comes about 9 cycles before sL is replaced.

Each lane forms C from the sample that leaves its stage 9 and from its own
preamble, which the other lane's known-symbol register holds, so no load is
added. One CORDIC in ``lane_engine`` finds lane A's angle of C and then lane
B's, 22 cycles from the pass end, while the amplitude dividers run their 24.
The LS estimator forms lane B's gain shift from |gA|^2, which it keeps after
the fourth product of its order group, and the difference that the group
leaves, and the shift travels with the slot's results.

The SRAMs have typical-corner Liberty only. Timing figures that depend on them
are estimates, and sign-off derates them by 10%.

The phase loop
--------------

Each cancellation lane closes its phase loop in one cycle, so symbol n is
derotated by the phase that symbol n-1 updated. Inside the loop sit the sine
and cosine table, the derotation of the 8-bit sample, the slicer, the phase
error, the proportional step and the phase accumulator. Everything that does
not depend on the phase stays outside it: the sample read and capture, the
subtraction of the other burst, the clamping, the shift of the sample by KP,
the integral path, and the soft bits, which are recomputed from the registered
phase.

At ss 1.60 V 100 C a full adder takes about 1.2 ns. A scan flop's clock-to-Q
is about 0.70 ns and its setup 0.45 ns (sdfxtp) to 0.70 ns (sdfrtp), so once
360 ps of uncertainty and the 5% derate are taken off, the loop gets about
9.7 ns of logic and wire with a reset flop and 10.0 ns without. The loop
registers use scan flops without reset, and the loop must meet about 9.2 ns at
synthesis to leave room for wire.

Because e << KP equals the error of the sample shifted left by KP, the shift
is applied to w outside the loop, and the products of the shifted sample give
the scaled error directly. The four possible errors (one for each decision)
are formed in carry-save beside the slicer and selected by the slicer's signs.

Only the accumulator and its table selects are formed in the cycle. The loop
keeps acc itself and adds integ >> 8 to it at the start of the next cycle,
while the product trees settle, and it keeps the chosen error as its
carry-save pair, its sign and its KP. The pair is resolved, shifted back by KP
and added to integ in the next cycle, from registers, where integ also
saturates. This moved a 24-bit addition and the shift by KP out of the
one-cycle path (run p13). Each
candidate reads two tables, one for each carry into bit 16, so that the
carry out of the low sixteen bits only picks between finished selects. The
trees of u and v take their own, inverted copies of the multiples and selects
that they share with the trees of zr and zi, which halves the fanout at the
start of the path.

The top row of each product tree has Booth digits of 0 or 1, so it adds one
of three multiples (for c alone, s alone or both). The trees of zr and zi
read the same three selects, and the trees of u and v read their inverted
copy. The loop holds no select that is always zero or equal to another, and
no operand that only such a select would read. Synthesis then has no loop
register to remove or merge, which the sign-off's comparison with the RTL
needs because it pairs registers by name (run s3).

Loop timing figures
~~~~~~~~~~~~~~~~~~~

``scripts/timing_report.tcl`` reports the loop slack of each lane, the gain
paths into each loop, the port budgets and the whole design of a loaded
database, in the functional mode. Synthesis names some registers after the
wires they drive, so the register groups are taken from the netlist names
below.

.. list-table::
   :header-rows: 1

   * - group
     - netlist names
     - registers
   * - loop of lane A or B
     - ``u_lanes.u_lane_a.u_loop.*``, ``u_lanes.u_lane_a.loop_phase*`` (lane B alike)
     - the loop registers, phase_acc[23:12] (named after ``loop_phase``) and
       the stage 10 operands of ``cancel_lane`` (named after the loop's
       multiples)
   * - gain registers
     - ``config_kp*``, ``config_ki*``, ``lane_kp*``, ``lane_ki*``,
       ``u_lanes.u_lane_*.kp_held*``, ``u_lanes.u_lane_*.ki_held*``
     - KP and KI in the APB registers, in the slot controller's copy for the
       lanes, and as held by the lanes

Each lane has its own held gains, because lane B loads min(KP + sB, 7) and
min(KI + sB, 7) where lane A loads KP and KI. The loop slack is the worst
setup path that starts and ends in one lane's group. The gain reserve of the clock tree
plan is measured on the worst setup path from the gain registers into each
lane's group. In stepping A that path starts at the held KP and ends at a
stage 10 operand, through the shift of the sample by KP. The APB and slot copies reach the
loops only through the held gains.

Clocks, resets, scan and gating
-------------------------------

``clk`` clocks every SRAM port and all core logic. ``pclk`` clocks only the
APB interface and its side of the crossings. Every register except the ID
lives in the core domain, so every other APB access crosses to the core by a
four-phase handshake and back. Each reset alone returns its own domain to
idle, and no port accepts a transfer while the logic behind it is in reset.
Each reset synchronizer sits behind ``sync_reset``, whose output selects the
reset port itself when ``test_mode`` is 1. Shifting a chain through the
synchronizer's flops therefore never resets the other chains.

The library writer has a reset of its own. It is made up of the byte
sequencer of ``apb_regs`` (``library_issue`` and ``library_received``) and the
port 0 registers of ``pattern_lib`` that drive the macro. ``reset_delay``
passes the core reset through a chain of eight ``clk`` flops, so the writer's
reset asserts 9 or 10 edges after the core reset and releases one edge after
it. A word whose start is taken at the first edge of the core reset has its
last byte captured by the macro at the sixth edge, so a word that the writer
has begun is written whole. The 200 ns minimum holds the core reset for at
least 18 edges, so power-up still clears the writer. Its request word sits
on the APB side and does not change until the core runs again, because a library write that the core reset meets is
held there and sent once more. Like ``sync_reset``, ``reset_delay`` passes
the core reset straight through when ``test_mode`` is 1.

Every flop is a scan flop. There are eight core chains, balanced within 10%,
and one APB chain, each stitched by placement, with no chain ending on a
synchronizer's first stage. Clock gates (sky130_fd_sc_hd__sdlclkp behind
``clock_gate``) stop the correlator lanes and the delay line between rounds,
the LS estimator when idle, and in each cancellation lane the pipeline and the
phase loop when they hold no symbol.
Synthesis adds a gate of the same cell in place of the enable muxes of
every bank of eight or more registers that share an enable (195 gates at
ab6d658, among them the egress FIFO's entries, the phase stores and the
slot buffer's address registers), with its test enable on ``test_mode``.
``test_mode`` forces every gate open. The LS and correlator-lane gates are
also held open while the core reset is asserted, because their units keep
control registers with an asynchronous reset that must see the reset from
any start state, and a closed gate would leave them as they powered up.

The lanes stop issuing new symbols when the egress FIFO's free entries fall to
18, which covers the lanes' 14-cycle latency plus the issue and credit delays,
and every symbol already issued completes. A stall therefore changes no value, only the cycle in which it
leaves.

Floorplan
---------

The bounding box is W x H, and the notch takes its northeast quarter. The
first outline had quadrants of 1,520 x 1,010 um (W = 3,040, H = 2,020). The
outline fixed at RTL freeze has quadrants of 1,550.66 x 1,030.88 um
(W = 3,101.32, H = 2,061.76), which is the 46% outline for the cells placed at
freeze, rounded up so that the notch corner falls on the site and row grid.
Its bounding box is 6,394,178 um2 and the L 4,795,633 um2. The locked limits
hold the bounding box as a goal on ``die_area_um2``, which the sign-off
command reads on the bounding box. The macros can still move inside the L.
Each macro keeps a 20 um halo. The NW quadrant holds slot buffer 0 as a
two-by-two block and the SE quadrant holds slot buffer 1, with 40 um from the
quadrant's hub-side edges to the macros, a 90 um gap between the two macro
columns and an 80 um channel between the two rows.
Moved against the die's far edges, the two blocks would leave about 85 um
of rows on the hub's side, but with more than about 20 um of rows there
global placement diverges (runs c43 to c45), and closed to it those rows
take few cells. The blocks therefore stay at 40 um from the hub.

An unflipped macro has its read port on the top edge and its write port on
the bottom edge. In the NW quadrant both rows are flipped. The bottom row
then reads into the margin that faces the hub, the top row reads into the
middle channel, and the write ports face the middle channel and the north
margin, which the write bus reaches through the column gap and the side
margins. In the SE quadrant only the bottom row is flipped, so both write
ports face the middle channel and the rows read into the south and north
margins. All three channels run east to west and open onto the hub. The
write bus comes from the ingress at the hub's NE corner, and with the SE top
row flipped as well its nets had Steiner points over that row, where no
track is free (run c12). Every slot-buffer register that drives a macro pin,
or captures one, is placed beside that pin, and the read-address registers
sit at each macro's right-hand end.

Each macro is placed on the site grid, and its top edge sits 0.3 um above a
multiple of 6.9 um, the global router's cell size. The SRAMs' obstructions
end 0.62 um inside their outline, and where they end inside a row of router
cells the router takes that row's met2 and met4 tracks over the whole macro.
With the top edge 1.1 um above the line, as up to run r2, the row over each
macro had no vertical track, and the failing global routes of runs c26, r1
and c29 ended in that row over the decision store. At 0.3 um the row keeps
every vertical track (run g1). The bottom edges need no offset. There the
row that the obstruction ends in loses only the step up into the macro, and
the row below keeps its tracks. The macros move down onto the grid, except
that each slot buffer's top row is placed from its bottom row and moves up,
so both middle channels keep at least 80 um.

The SW quadrant (the hub) holds the pattern library at (40, 40), the
decision store 80 um east of it at (575.3, 40) and all other logic. With the
store at (900, 40), lane logic lay on both of its sides, in the pocket
between the two macros and in the strip east of the store, and about 50 nets
crossed the store (runs c12 and c13). Side by side, the macros leave only
40 um of rows between their halos, and no net crossed the store in the
global route of run c14. The sample pins sit on the notch's
inner horizontal edge, the soft-bit pins on the south edge east of the
decision store and the APB, clock, reset and scan pins on the west edge. The
notch carries no cell, wire or strap.

Each phase loop must close in one cycle with almost no wire, so placement
gathers it. A loop's registers and the logic that feeds them (about 12,500
cells and 75,000 um2) are dealt into a square box of about 400 um at the
centroid of a first placement, and the placer starts again from there. The
boxes keep 400 um from the hub's east edge, where the nets to slot buffer 1
take the rows, and 60 um from its north edge. The slot buffers' outer margins
are blocked during global placement, because spread cells drifted into these
thin rows. The NW quadrant is blocked above its south margin as well, and
the SE quadrant east of its west margin. Hub logic that the placer
had spread into these channels reached the hub across the macros, where no
track is free (runs c4, p10 and c12).

The utilization is the standard-cell area after scan replacement, taps
included, over the L's core less macros and halos. The first outline gave
4.61 mm2 of L, 2.68 mm2 of macros and 0.44 mm2 of halos, which left
1.48 mm2, so 46% held 0.68 mm2 of cells. At RTL freeze the outline became
the smallest L that gives 46% for the measured area (0.742 mm2). The frozen
outline leaves 1.616 mm2 of core less macros and halos, and run p12's placed
cells take 46.5% of it.

Hub density
~~~~~~~~~~~

The two macro quadrants leave only strips of 20 to 50 um outside the halos,
so the hub holds about 90% of the cells. We track the hub's density after
timing repair and the clock tree, per unit and in bins of about 100 um, and
aim for at most 55% over the hub. The density after global placement is not
the measure. Run p26 read 50.3% there and 58.7% after repair, which is about
0.66 mm2 of cells in 1.10 to 1.12 mm2 of placeable hub, and global route
overflowed in two patches of about 400 um that hold the lanes (run c9).

Repair alone added about 0.094 mm2 to the hub, more than the whole gap to
55%, so what it buffers, and why, is found and cut first. Area-oriented
mapping is used only off the loops where the paths have slack, and its saving
is measured per unit. The scan flops and the loops (about 0.36 mm2) are not
open to it. Registers that belong beside a macro go into its channel.
Routability-driven placement slowed the loops and broke legalization at the
tree (run p14), so it comes back only with that result explained.

Setup repair grows each loop's cells by about 12%, and the loops need that
room where they sit. Placed at the placer's density, the repaired loops were
pushed apart by the legalizer, which cost them 0.3 to 3.3 ns of the slack
that the repair had won (runs c40 and c41). Sizing them before the second
placement did not help (run c42), because the later repairs grew them again.

Clock tree
----------

One tree serves ``clk`` over the hub, both macro quadrants and every SRAM
clock pin, and one serves ``pclk``. The ``clk`` tree is the flow's own
(``flow/8_cts.tcl``), built in five levels:

* each clock gate drives a small tree of its own: its registers are cut into
  leaves of clkbuf_8 with at most 24 registers and 55 fF of estimated load,
  the leaves into clkbuf_16 of at most 85 fF where that reduces their count,
  and the gate is copied only where its loads do not fit its own 35 fF; a
  lane gate's copies for the bank gates behind it drive gates only;
* the gates, the free registers and the SRAM clock pins are dealt into leaves
  of at most 24 sinks of one kind, so that each leaf sits the same number of
  gates above its registers;
* the leaves go into branches of at most 12, and all the leaves of a phase
  loop into one branch;
* the branches go into groups of at most 8 near each other;
* each group is fed from the root beside the clk pin through a chain of four
  clkbuf_16, up to 1,200 um apart, the last at the group's centre.

The branches are then balanced to the latest sink of the first pass with
chains of clock delay cells and buffers, in four passes. ``pclk`` keeps the
tree builder's tree and the same balancing.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - insertion, clock port to the latest sink, at ss
     - 4.0 ns
   * - skew over every sink, SRAM clock pins included, at each corner
     - 0.30 ns

The sign-off also holds the clock slew at every register clock pin to 150
ps at tt. Run c21m's gates drove their registers with no buffer between, and
on its extracted gate nets the slew at tt
follows 0.024 ns plus 2.7 ps per fF of load (up to 31 ps above that line),
and the load is about 2.1 fF a register and 0.21 fF per um of the
registers' half perimeter. 35 fF of estimated load therefore keeps a gate
below 150 ps. With 16 registers within 150 um, 185 gates missed, the worst
at 224.5 ps. The tt library gives 150 ps at about 48 fF for sdlclkp_4, 81 fF
for clkbuf_8 and 133 fF for clkbuf_16, so the buffers under a gate take the
same share of their own figure (55 and 85 fF).

Both trees are held to these limits. ``scripts/check_clock.tcl`` measures
them on the final database with the extracted parasitics of each corner, and
on the global route before detailed routing (``make check-clock``).

The insertion limit is set by the farthest sink, the clock pin of slot
buffer 1's bank 1 near (3,018, 40), which is about 3.5 mm along the rows and
columns from the clk pin near (11, 555). A trunk costs about 0.9 ns a
millimetre at ss, so that pin arrives near 3.2 ns, and a register beside it
behind one clock gate (about 0.5 ns) near 3.7 ns. The port budgets count from the mean arrival at the
registers, so a long insertion costs the ports only the on-chip variation of
the branches that they do not share.

The first tree reached 6.81 to 7.20 ns at ss (run p30), because the
balancing raised every branch to the latest sink, and the latest sinks sat
behind gates hundreds of microns from their registers. The tree is therefore
built to these rules:

* No clock gate drives registers in two placement regions, and every gate is
  placed with its registers before the tree is built.
* Branches are balanced to the insertion target, not to the latest sink, in
  steps of 0.05 ns or less. A branch that arrives later than the target is
  rebuilt.
* The tree is balanced again with global-route parasitics before detailed
  routing.
* Each loop's launch and capture registers share their branch down to the
  last levels of the tree, so that reconvergence removes the on-chip
  variation of the shared part.
* Stepping B's seven flops are counted in the load of the leaf that will take
  them, and that leaf is held at least 0.1 ns inside both limits, because B's
  tree is frozen. Stepping A keeps at least 1 ns of setup slack on the paths
  from the gain registers into each loop. The shared symbol counter reaches
  both loops, so its path to the farther loop is timed against that reserve
  with the variation of its unshared branch.

The flow meets the first rule and the loop branches. It balances to the
latest sink of the first pass rather than to the target, with steps of 0.05
ns or less above the shortest cell of 0.19 ns (``flow/clock_balance.tcl``).
It does not balance again with global-route parasitics, nor reserve
stepping B's leaf. These stand in ``signoff/pending``. A second balancing
pass on a global route of the repaired placement (run c20) did not hold on
the global-route stage's own route. The tree is estimated on met3 and met4, but the router takes clock nets on
every signal layer, because held to met3 and met4 they filled those two
layers where the egress FIFO's 32 gate trees overlap its read multiplexer
(1,378 overflows after the first global route of c49, 715 with every layer
open in g3). Two routes of nearly the same placement can give a branch
net different detours (one of 734 um half perimeter took 2.1 mm of met1
and met2 in c20). The tree's nets need their routes fixed before the signal
nets are routed, or the hub less dense, before a second pass can hold.

Order of closure
----------------

The placed design with its tree must route globally with no overflow before
anything else. The tree is then balanced and setup repaired with global-route
parasitics, and the design is routed in detail. A scripted ECO stage on the
extracted database clears the last setup, hold, skew, slew and capacitance
faults. Antennas, fill, the GDS and the whole sign-off follow. A flow change
is judged at global route, and detailed routing starts only with no overflow
and timing nearly met. The ECO stage is not yet in the flow, because the
resizer stopped at its first repairs on every routed database tried (run
c21).

The antenna rounds are a stage of their own after the detailed route. The
router takes up a loaded routed database as it stands and reroutes only
what has changed, so the rounds restart from the detailed route's database.
Fill goes in after them, because a round that took the fill out and put it
back made the router route the whole design again (c21).
