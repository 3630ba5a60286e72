Laurel-HRX block specification
==============================

Laurel-HRX is the correlator and cancellation baseband of a multi-user USBL
hub receiver. It takes complex baseband from eight hydrophone elements,
correlates it against the chirp codes of 12 users in two passes, removes
strong near users from the sample buffer between the passes, and reports
range, bearing and telemetry for every user once a frame. It is built on IHP
SG13G2 at 115.2 MHz as a top level (``laurel_hrx``) that holds four identical
hardened partitions (``laurel_corr``, instances ``u_corr0`` to ``u_corr3``).

The ports, the stream format, the registers and the report words are given in
the interface specification (Laurel-HRX interface). This document fixes the
function bit by bit, the schedule and the partition's internal maps. The
reference model (``model/``) follows it and is the arbiter when the RTL and
this text disagree on a detail that the text leaves open.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``laurel_hrx``
     - stream input, configuration decoder, sample buffer (8 SRAMs),
       broadcast, cancellation read-modify-write, range and bearing unit,
       report formatter, reset synchronizers
   * - partition
     - ``laurel_corr``
     - ``LANES`` correlation lanes, reference memory, candidate banks, peak
       tracker and peak memory, amplitude solver, rebuild, telemetry
       despreader, configuration registers

The sizing parameter is ``LANES``, the number of lanes in a partition. Users
number 4 x ``LANES``, and lane l of partition p serves user ``LANES`` x p + l.
``LANES`` may be 3 to 6 and takes the value whose whole design comes nearest
79,000 cells. Trial synthesis gave 187,921 cells at ``LANES`` = 4 and about
156,500 at 3, both above that, so ``LANES`` is 3. There are 12 users (0 to
11), and user u is lane u mod 3 of partition u / 3 (integer division).

The RTL takes ``LANES`` of 3 or 4 only. A reference word has a byte for each
of four lanes and the peak map has room for four, so a larger value needs
other memories. Inside the partition a lane code above the last lane is read
as the last lane, so that no read passes the end of a lane array. The
schedule gives such a code no slot, solve, amplitude read or chip read.

``LANES`` is a parameter of both ``laurel_hrx`` and ``laurel_corr``, and each
module's default is the value built. The top does not pass it down, because
synthesis builds the partition as a macro of its own, and the flow sets no
value, so the two defaults must be changed together. In the top it sets the
user count in the report header, the split of a user number into partition
and lane, the last user of the register map and of reference packets, whether the
packets of users 12 to 15 are discarded without a count (only with 12
users), and the readout periods.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organization
   * - sample buffer
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 8 (top)
     - one per element, address = sample index within the frame, I in
       [23:12], Q in [11:0], [31:24] written as zero
   * - reference
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1 a partition
     - address = page x 32 + chip index; bits [8l+7:8l] hold the chip of
       lane l (0 to 2), I in the upper nibble and Q in the lower, each 4-bit
       two's complement; bits [31:24] are never written and never used
   * - peak
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1 a partition
     - address = pass x 32 + lane x 8 + element (pass 0 is pass 1, 1 is
       pass 2); contents below. Addresses 24 to 31 and 56 to 63 (lane 3)
       are never written and never read

Every macro sits behind a wrapper with its BIST inputs tied inactive and
A_DLY tied to 1. Every SRAM output is registered by a flip-flop at its pins,
with no logic between, because a 512x32 read leaves about 1.3 ns of the
period at the slow corner.

Frames and periods
------------------

A sample period is 600 core cycles (cycles 0 to 599). After core reset the
period counter runs freely. The first frame-start mark after core reset sets
the period in whose slot that sample set is written to period 0 of frame 0.
From then on the frame period number P counts 0 to 511 and wraps, and a frame
is 512 periods. Frame n+1 starts when frame n's period counter wraps,
whatever the marks say (the interface specification gives how a missing or
misplaced mark is counted).

The sample set of period P is written in the slot of period P at buffer
address P. Delays 0 to 447 of a frame are searched, so a frame's samples 479
to 511 are stored but never searched.

Each unit of frame n works at a fixed lag from its period 0, and a frame
overlaps the next one by 32 periods:

.. list-table::
   :header-rows: 1

   * - periods of frame n
     - work
   * - 32
     - capture of the frame's settings (code page, thresholds, controls,
       solve coefficients) and clear of all tracker, rebuild and telemetry
       state
   * - 32 to 479
     - pass 1, delay d = P - 32
   * - 33 to 519
     - cancellation of sample m = P - 40 (no sample before period 40)
   * - 80 to 527
     - pass 2, delay d = P - 80 (periods 512 to 527 are frame n+1's periods
       0 to 15)
   * - 528 to 539
     - readout, range and bearing, and report of user u in period 528 + u
       (frame n+1's periods 16 to 27)

All units of frame n use the settings captured at its period 32. Those stay
until period 32 of frame n+1, after every unit of frame n has finished, so
delays 432 to 447, which pass 2 handles in frame n+1's periods 0 to 15, still
use frame n's code page and thresholds. A register write taken in core
cycle c is in the live registers from cycle c + 5, so writes taken up to cycle
595 of period 31 are used by the frame that starts its passes in period 32.

In frame 0, passes, cancellation and readout of a previous frame do not
exist and are idle.

Schedule of a period
--------------------

.. list-table::
   :header-rows: 1

   * - cycles
     - work
   * - 0 to 255
     - pass 1: element e = c / 32, tap k = c mod 32; buffer e is read at
       address d + k with d = P - 32
   * - 256 to 511
     - pass 2: the same order over the cleaned buffer with d = P - 80
   * - 512 to 599
     - slot cycles: write of the new sample set to all 8 buffers,
       cancellation read-modify-write of sample P - 40 on all 8, reference
       memory writes and the rebuild's chip reads

Buffer read to lane multiplier input takes 5 core cycles: address register,
capture at the SRAM pins, element select, partition input register, lane
register. The partition receives sample c of the schedule together with
``bc_cycle`` = c.

The slot cycles at the top:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 512
     - write of sample set P to address P of all 8 buffers
   * - 514
     - read of address P - 40 of all 8 buffers (read-modify-write)
   * - 520 to 527
     - partitions present ``rb_*`` for element 0 to 7
   * - 524 to 531
     - write back of buffer e (e = 0 to 7) at address P - 40
   * - 530 to 561
     - reference memory writes (at most 32 a period)

The new sample's address and the cleaned sample's address never meet, since
they are 40 apart.

In the top's RTL the take register holds each word in the cycle after the
one in which the interface specification counts it as taken. Every unit that
consumes words therefore works one cycle later than the counts above, and
the buffer schedule moves by the same cycle. The table gives the cycles as
the RTL counts them, to help you follow the waveforms.

.. list-table:: Top schedule in the RTL
   :header-rows: 1

   * - core cycle
     - event
   * - c + 1 (c = 0 to 511)
     - buffer c / 32 reads schedule sample c, when its pass is on
   * - 433 to 444
     - ``pk_*`` requests for the user of the period
   * - 447 to 567
     - seven phase slots of 16 cycles, the last phase stored in 567; divider
       in 450 to 459
   * - 512
     - the set of the period closes, with the word taken in 511
   * - 513
     - the set is written to all eight buffers at P (0 for the set with the
       first mark)
   * - 515
     - sample P - 40 is read from all eight buffers, when cancellation is on
   * - 517 to 599
     - write-back window, element ``rb_element`` written at P - 40 two cycles
       after it arrives
   * - 521
     - the reference drain size is fixed (words taken up to 519)
   * - 532 + 2i
     - drained word i leaves its queue entry
   * - 569, 579 to 584, 589, 590
     - report registers load the header, the user words and the status words

The write-back follows the partitions' ``rb_valid`` and ``rb_element``
rather than fixed cycles. It is made only while cancellation is on (frame
periods 40 to 511 and 0 to 31 of the next frame) and only in its window,
after the read of sample P - 40 has been captured and before the next pass
read. A sum whose element differs between partitions is not written.

Correlation
-----------

For pass p, user u with code c (chips c[0] to c[31] of the user's lane on the
frame's code page), element e and delay d:

.. code-block:: text

   y(e, d) = sum over k = 0..31 of x[e][d + k] * conj(c[k])
   real part:      xI * cI + xQ * cQ
   imaginary part: xQ * cI - xI * cQ

x is the 12-bit buffer sample as read by that pass and c a 4-bit complex chip.
The accumulator is 22 bits signed and never overflows (the sum is at most
2^20 in magnitude). Pass 1 reads samples before their cancellation and pass 2
after it.

The stored value of y is ``s(y) = (yI >>> 6, yQ >>> 6)``, two 16-bit signed
numbers (arithmetic shift). Everything downstream of the lanes uses stored
values, except the magnitude.

Value ranges and register widths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Several partition registers are narrower than their arithmetic would
suggest, because the ranges of the samples and chips bound their values.
With 12-bit samples and 4-bit chips, a tap's real part ``xI cI + xQ cQ``
lies in -32,752 to 32,768 and its imaginary part ``xQ cI - xI cQ`` in
-32,760 to 32,760, since each of the four products of a sample and a chip
lies in -16,376 to 16,384 and they vary independently. Over 32 taps and the
shift by 6, a stored I lies in -16,376 to 16,384 and a stored Q in -16,380
to 16,380.

Bit 15 of a stored Q therefore always equals bit 14. Bit 15 of a stored I
equals bit 14 too, except for 16,384, which is the only positive value with
bit 14 set, while -16,384 never occurs. The candidate banks and the history
keep bits 14 to 0 of I and Q (30 bits a value) and form bit 15 again after
their read multiplexers: Q takes bit 14, and I takes bit 14 when bits 13 to
0 are not all zero. Every reader (the slots, the solver's operands, the
despreader's value and reference) sees the full 16-bit value.

The other narrowed widths follow from the same ranges. The despreader
multiplies I by I or Q by Q, so a product lies in -268,304,400 to 2^28, and
the sixteen products of a symbol in -4,292,870,272 to 4,293,918,848. A
rebuild part ``aI cI - aQ cQ`` or ``aI cQ + aQ cI`` of an 8-bit amplitude
and a 4-bit chip lies within 2,048 in magnitude, so a term (two parts) lies in
-4,080 to 4,080 for I and -4,064 to 4,096 for Q, whatever amplitudes the
solver writes.

.. list-table:: Narrowed registers
   :header-rows: 1

   * - registers
     - value range
     - bits
     - full width
   * - stored I in the banks and the history
     - -16,376 to 16,384
     - 15 kept, bit 15 formed
     - 16
   * - stored Q in the banks and the history
     - -16,380 to 16,380
     - 15 kept, bit 15 formed
     - 16
   * - lane ``product_q``
     - -32,760 to 32,760
     - 16
     - 17
   * - lane ``accumulator_q``
     - -1,048,320 to 1,048,320
     - 21
     - 22
   * - lane ``absolute_q``
     - 0 to 1,048,320
     - 20
     - 21
   * - despreader ``product``
     - -268,304,400 to 268,435,456
     - 30
     - 32
   * - despreader totals
     - -4,292,870,272 to 4,293,918,848
     - 33
     - 36
   * - rebuild ``term_i``
     - -4,080 to 4,080
     - 13
     - 14
   * - rebuild sums and the registers behind ``rb_i``, ``rb_q``, three lanes
     - -12,240 to 12,288
     - 15
     - 16
   * - the same, ``LANES`` = 4
     - -16,320 to 16,384
     - 16
     - 16

``rb_i`` and ``rb_q`` stay 16 bits at the partition ports, with bit 15
driven from bit 14. The I accumulator (up to 2^20), the I magnitude and the
sums of M keep their full widths.

The RTL asserts at each narrowed register, in every bench run, that the
value it loads fits its width (``stored_kept`` in the banks,
``product_q_fits`` and ``absolute_q_fits`` in the lanes, ``product_fits``
and ``total_fits`` in the despreader, ``term_i_fits`` and ``sum_fits`` in
the rebuild). The total and sum checks also cover every partial sum, which
lies within the same bounds. The lane's Q accumulator has no assertion of
its own, because its bound holds only from an element's first tap: a lane
that starts from an arbitrary state, as in sign-off's gate-level runs from
random and all-ones states, sums that state until the first tap clears
it. ``make width-bounds`` enumerates
the products of every sample and chip value, and of every amplitude and
chip value, derives the ranges above and compares them with the widths
read from the RTL. No bench case comes within a bit of any of these bounds,
so the ranges rest on this arithmetic and not on the bench.

The magnitude of an element is ``mag(y) = max(|yI|, |yQ|) + (min(|yI|, |yQ|) >> 1)``
on the full 22-bit values, and the combined magnitude of a user at a delay is
``M(d) = sum over e of mag(y(e, d))``, 24 bits unsigned. M of a delay
below 0 or above 447 is 0.

Peak tracker
------------

Each pass has a tracker for each user. The arrival of a user in a pass is the
largest local maximum of M among the 32 delays that start at the first
candidate, the first delay whose M reaches the detection threshold and
exceeds M of the delay before. A reply of S symbols must fit in
the searched range, so a user is searched only up to its limit
``L = 447 - 32 x (S - 1)``. The window catches the correlation sidelobes that
precede a strong arrival, and it closes before the burst's second symbol at
t + 32.

Thresholds are 16-bit registers that compare with M / 256:
``detect = DETECT_THRESHOLD x 256``, ``cancel = CANCEL_THRESHOLD x 256``. A
disabled user is not tracked in either pass, and its peak entries are never
written. A user is near-eligible when it is
near-enabled and a pass-1 candidate reaches ``cancel``.

Per pass and user the tracker holds: ``open`` (window started), ``d0``,
``has_best`` with ``best_t``, ``best_m``, ``best_mm1`` (M(t-1)) and
``best_mp1`` (M(t+1)), a pending candidate (``cand``, ``cand_t``, ``cand_m``,
``cand_mm1``), the previous delay's M (``m_prev``) and the tap pair offset
``pair`` (-1 or +1). Pass 1 also holds ``near``. All are cleared in period 32.

For each delay d = 0 to 447 of the pass, once M(d) is complete (the
telemetry despreader works on the element values of the same delay with the
state from before this update):

.. code-block:: text

   if pass is 2 and near: skip this user                  # near users report from pass 1
   m = M(d)
   eligible = d <= L and (not open or d <= d0 + 31)
   candidate = eligible and m >= detect and m > m_prev and (not has_best or m > best_m)

   if cand and not candidate:                             # confirm the pending candidate
       best = cand; best_mp1 = m; cand = false
       pair = -1 if (best_mm1 > best_mp1 or best_t == L) else +1
       if pass is 1 and pair == +1: peak entry high word <- s(y(d))   # neighbour t+1
       if pass is 1 and near: start or restart the rebuild at best_t

   if candidate:
       if not open: open = true; d0 = d
       cand = true; cand_t = d; cand_m = m; cand_mm1 = m_prev
       pass 1: peak entry <- {s(y(d - 1)), s(y(d))}       # high word, low word
       pass 2: peak entry low word <- s(y(d))
       if pass is 1 and near-enabled and m >= cancel: near = true
       telemetry history <- s(y(d)) when (pass 1 and near) or (pass 2 and not near)

   m_prev = m

   after d = 447 (pass end):
       if cand: confirm it as above with best_mp1 = 0

The test ``d <= d0 + 31`` uses the d0 set by an earlier delay. The entry
write of ``s(y(d - 1))`` uses the previous delay of pass 1 (zero for d = 0).
The last candidate written is always the one confirmed, so the entry, the
history and the best agree at the pass end. The pair offset is -1 at the
limit L because the pair (L, L + 1) would need the last symbol's delay
L + 32 x (S - 1) + 1 = 448. A candidate still pending at the pass end can
only be at delay 447 with L = 447, so it always takes the pair -1 and no
neighbour word is written. In pass 2 the tracker of a user skips every
delay from the period in which pass 1 marks it near, and what it recorded
before is not reported.

The RTL tracker stores no ``cand_t`` or ``cand_m``. A pending candidate is
always confirmed or replaced at the next delay, so whenever ``cand`` is set,
``cand_t`` is d - 1 and ``cand_m`` is ``m_prev``. At the pass end the
candidate is the current delay and is confirmed in the same update.

Peak memory entry of (pass, lane, element), 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - pass 1 entry
     - pass 2 entry, not near
     - pass 2 entry, near user
   * - [31:0]
     - s(y(e, t)), I in [31:16]
     - s(y(e, t))
     - amplitude set 0 (even symbols)
   * - [63:32]
     - s(y(e, t - 1)) or s(y(e, t + 1)) by the pair
     - not written
     - amplitude set 1 (odd symbols)

An amplitude set holds ``{a0I, a0Q, a1I, a1Q}`` from high to low byte, each
8-bit signed. Entries of a user that is never found are never read into a
report: the report fields of an undetected user are zero (see Report).

Cancellation
------------

A pass-1 arrival of a near-enabled user at or above ``cancel`` starts the
rebuild of its whole burst, symbol by symbol. Symbol j (0 to S - 1) is rebuilt
over two taps, ``tau_j = best_t + 32 x j + min(pair, 0)`` and ``tau_j + 1``,
with amplitudes from a 2x2 solve of the pass-1 values at those two delays.

Solve. With y0 and y1 the stored values at ``tau_j`` and ``tau_j + 1``, and
the lane's coefficients G (real) and H = HI + j HQ, 16-bit signed, from the
frame's settings:

.. code-block:: text

   a0 = sat8((G * y0 + conj(H) * y1 + 2^15) >>> 16)
   a1 = sat8((G * y1 + H * y0 + 2^15) >>> 16)

applied to real and imaginary parts separately, where ``sat8`` clamps to -128
to 127 and all products are exact. The host computes
``G = round(2^22 x E / D)`` and ``H = round(-2^22 x R / D)`` from the code's
energy ``E = sum |c[k]|^2``, its lag-one autocorrelation
``R = sum over k = 0..30 of c[k + 1] x conj(c[k])`` and ``D = E^2 - |R|^2``.
Amplitudes are in sample LSBs, so a near user must arrive below an amplitude
of 127 (about 890 LSB with chips of magnitude 7).

The rebuild assumes that an arrival between two samples is the sum of two
copies of the code at the neighbouring delays, as linear interpolation gives.
Codes must keep the lag-one autocorrelation small (``|R| / E`` below 0.1),
otherwise M(t - 1) can exceed M(t + 1) for an arrival a quarter sample late
and the wrong pair is solved. The residual of a near user is set by the next
symbol's chip 0, which also falls into y(tau_j + 1). The reference model
(``make residual``, one near reply of 3 symbols, 12 frames a case) measures:

.. list-table:: Near-user residual after cancellation, mean and worst, dB
   :header-rows: 1

   * - offset (sample)
     - alone
     - with noise and a far user 20 dB down
     - band-limited arrival, alone
   * - 0
     - -31.5 / -30.4
     - -30.2 / -28.8
     - -31.4 / -30.1
   * - 0.25
     - -30.9 / -30.3
     - -29.5 / -28.4
     - -11.8 / -9.5
   * - 0.5
     - -30.2 / -29.3
     - -28.1 / -26.6
     - -9.7 / -8.6

The last symbol of a reply has no successor and cancels to about -40 dB at
offset 0. A band-limited arrival at one sample a chip is not a two-tap signal,
so only about 10 dB of it is removed between samples.

Symbol 0 is solved in the period of the confirmation from the peak entry
(low word and high word in the order of the pair). Symbol j >= 1 is solved in
pass 1 at delay ``tau_j + 1`` (period ``tau_j + 33``) from the values of
delays ``tau_j`` and ``tau_j + 1`` (previous and current bank). The decision
uses the rebuild state after the tracker update of that delay, so a restart
at that delay cancels the old arrival's solve. Set ``j mod 2`` receives the result. The
set of symbol j - 2, which it overwrites, was last used in period
``tau_j + 8``.

Rebuild of sample m. In the period P = m + 40, each lane with an active
rebuild contributes, for each element e:

.. code-block:: text

   k  = (m - tau_0) mod 32
   j  = floor((m - tau_0) / 32)        valid when 0 <= j < S
   j1 = floor((m - 1 - tau_0) / 32)    valid when 0 <= j1 < S
   r  = (valid j  ? a0(set j  mod 2) * c[k]            : 0)
      + (valid j1 ? a1(set j1 mod 2) * c[(k - 1) mod 32] : 0)

with a complex product ``a * c`` (not conjugated). The partition sums its
lanes and presents ``rb_i``, ``rb_q`` for each element. The top adds the four
partitions and writes ``sat12(x - rb)`` for I and Q to sample m of buffer e.
The sums of the lanes and of the partitions are exact (the top's sum needs
18 bits), and only the write back saturates.
In periods 0 to 31 of frame n+1 the rebuild of frame n continues with
``m = P + 472``. A reply's rebuild covers samples up to ``tau_0 + 32 x S``,
at most 478, so the rebuild of frame n has nothing left to clean after
period 518 (period 6 of frame n+1).

The rebuild of sample m in period P uses a plan made in cycle 566 of period
P - 1, after that period's pass-1 tracking. A start or restart in the pass-1
tracking of period P drops the plan, which is safe because the new ``tau_0``
is at least d - 2 = P - 34, beyond m, so neither symbol j nor j1 covers m. A
restart leaves samples already cleaned as they are.

Period ordering. Within a period the model follows this order: pass-1
tracking and the symbol j >= 1 solves, then the rebuild of sample P - 40,
then the symbol 0 solve, then pass-2 tracking, then the slot (sample write,
read-modify-write, reference writes). Reference writes drained in the slot
of period P are seen by every read from period P + 1. The RTL makes the
symbol 0 solve earlier, in the pass-1 slots ahead of the rebuild's reads.
The result is the same, because a lane whose rebuild starts in period P has
dropped its plan and reads no amplitude in that period.

Telemetry despreader
--------------------

The despreader decodes the DPSK symbols of a found user in the pass that
reports it: pass 1 for a near user and pass 2 otherwise. Its history holds
the stored values of the eight elements of the last symbol. At delay
``d = best_t + 32 x j`` (1 <= j < S) of that pass, when the tracker has a best
and no pending candidate:

.. code-block:: text

   acc = sum over e of (yI(e) * hI(e) + yQ(e) * hQ(e))      stored values
   if acc < 0: set bit j
   h(e) <- y(e)

The bits of a user are cleared at the frame capture and only ever set. Pass
1 decodes them for a near user and pass 2 for the others, so a bit that pass
2 set before pass 1 marked the user near stays in the report. The history is
likewise one bank a user, written by pass-1 candidates of a near user and by
pass-2 candidates of the others. It needs no clear, because the despreader
reads it only after the best candidate has written it.

Range and bearing
-----------------

For each user, in period 528 + u of its frame:

* Delay interpolation. With ``n = best_mm1 - best_mp1`` and
  ``q = 2 x (best_mm1 - 2 x best_m + best_mp1)``, the fraction is
  ``f = 0`` when q = 0, and otherwise
  ``f = sign(n / q) x min(floor(|n| x 256 / |q|), 128)``. The range is
  ``best_t x 256 + f``, an 18-bit two's complement number in 1/256 sample.
* Element phases. For k = 1 to 7, ``z = y(k) x conj(y(0))`` from the stored
  values of the reported pass, and ``x0 = zI >>> 8``, ``y0 = zQ >>> 8``.
  CORDIC vectoring with 24-bit registers:

  .. code-block:: text

     if x0 < 0: x = -x0; y = -y0; a = 32768  else: x = x0; y = y0; a = 0
     for i = 0..13:
         if y >= 0: x, y, a = x + (y >>> i), y - (x >>> i), a + T[i]
         else:      x, y, a = x - (y >>> i), y + (x >>> i), a - T[i]
     phase = a mod 65536
     T = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

  The phase is in units of 2 pi / 65536.

A near user is reported from pass 1 and every other user from pass 2.

The CORDIC takes the real part of z as 24 bits and its true sign. Its
registers wrap at 24 bits, which stored values cannot reach. ``zI >>> 8``
reaches 2^23 only when all four stored values are -32768, which the lanes
cannot produce, but the sign keeps the first rotation equal to the formula
even then.

Report
------

The formatter sends a header, a block of six words for every user in order
whether or not it was found, and two status words, 75 words a frame. The word
layouts are in the interface specification. The last word of frame n leaves
in cycle 591 of frame n's period 539, 16,879 core cycles (146.5 us) after the
frame's last sample set is written in cycle 512 of period 511. This latency
is the same for every frame.

Partition schedule
------------------

The partition derives everything from ``bc_cycle`` and ``bc_period``. Cycles
below count the registered ``bc_cycle``, one later than the port cycle that
carried it. The order of the period is the one given above.

.. list-table::
   :header-rows: 1

   * - cycles
     - work
   * - 0 to 511
     - lane input (sample c of the schedule at cycle c)
   * - 34 and 290
     - element 0 of the pass-1 and pass-2 delay complete, despreader latches
       the tracker state
   * - 261 and 517
     - M of the pass-1 and pass-2 delay complete, tracker update one cycle
       later
   * - 263
     - rebuild check for the symbol j >= 1 solves, history loads
   * - 263 to 383, every fourth cycle
     - symbol 0 reads of the pass-1 entry for lane l and element e at
       263 + 16e + 4l, four cycles before that lane's slot (confirmations
       with the pair -1 only)
   * - 267 to 387, every fourth cycle
     - pass-1 slots, lane l and element e at 267 + 16e + 4l: candidate or
       confirmation write one cycle after the slot, solve write (symbol 0 or
       symbol j >= 1) six cycles after it
   * - 398 to 421
     - rebuild amplitude reads, lane l and element e at 398 + 8l + e
   * - 424
     - rebuild sums complete, held until the output registers load
   * - 430 to 445
     - readout reads (periods 16 to 27 only)
   * - 518 to 525
     - rebuild output registers
   * - 520 to 580, every second cycle
     - pass-2 slots, lane l and element e at 520 + 8e + 2l, entry write one
       cycle after the slot
   * - 566
     - rebuild plan for the next period's sample
   * - 570 to 575
     - rebuild chip reads for the next period's sample
   * - 598 to 599 and 0 to 509
     - pass reads of the reference memory, each only when its pass is on in
       that period (from release 1.3), except the reads at the end of a
       period, which serve the first taps of the next period and always go
   * - 596 of period 31
     - capture of the frame's settings and clear of its state

The amplitude solver has three 16x16 multipliers, one each for G, HI and
HQ, and takes four cycles an element, one for each of a0I, a0Q, a1Q and a1I.
A 16x16 product fills the period at the slow corner, so no multiplexer may
stand at a multiplier input. Instead the operand register turns between the
cycles: its real and imaginary halves swap, then its two words swap, then
the halves swap again. The HQ term is added in the first and third cycle and
subtracted in the second and fourth. The pass-1 slots therefore take every
fourth cycle, and the amplitude reads start at cycle 398.

Symbol 0 solves share the pass-1 slots. A lane never has a symbol j >= 1
solve in the period in which its rebuild starts, because the start moves
``best_t`` to d - 1 (to d at a candidate closed at delay 447) and the solve
test then finds no symbol delay. At a confirmation with the pair +1, and at
a candidate closed at delay 447, y0 and y1 are the previous and the current
bank, as for a symbol j >= 1 solve. At a confirmation with the pair -1, y0 is
s(y(t - 1)), which only the high word of the pass-1 entry holds, and y1 is
the previous bank. That entry is read four cycles before the slot, and the
slot loads the high word from the memory's capture register, which no other
read reaches in between.

Counted from a slot at cycle c, the candidate or confirmation write leaves
at c + 1, the solve write at c + 6, and the symbol 0 read for the slot at
c + 4 leaves at c. Modulo 4 these are three different cycles, so no two
accesses meet at the peak memory's single port.

Each element has a group of sixteen slot cycles in pass 1 and eight in pass
2, a quarter of the group for each code of the two-bit lane field, so the
slot cycles do not depend on ``LANES`` and the slots of lane code 3 stay
idle. The amplitude and chip windows start where they would with four lanes
and end after the last lane. With four lanes the amplitude reads would end
at cycle 429. The symbol 0 solves end with the pass-1 slots (the last write
at cycle 397 with four lanes), before the readout window starts. A lane has
at most one of a candidate write, a confirmation write and a symbol j >= 1
solve in a period, and never a symbol j >= 1 solve together with a rebuild
start. The peak memory asserts both, and the schedule proof (checks guide,
section Peak memory schedule) shows that the map keeps the port free of
collisions whatever the trackers decide.

The despreader latches the tracker state when element 0 of a delay
completes, because the pass-1 update at cycle 262 falls inside the window of
element 7 and can mark a user near before pass 2 starts.

The capture happens three cycles before period 32 because the reference
reads of cycle 0 leave that early and need the new code page. The top
presents a register write taken in core cycle X in the port cycle that
carries ``bc_cycle`` = X, so a write taken up to cycle 595 of period 31 joins
the frame. This alignment holds because the partition loads its live
registers one edge after its input registers and copies them at the edge
that ends ``bc_cycle`` 596 of period 31. If the partition changes either,
change ``BroadcastLag`` and ``HoldCycles`` in the top's configuration decoder
with it.

Candidate banks. Because M(d) is known only after element 7, each lane holds
the stored values of its 8 elements for the delay in progress (current bank)
and pass 1 also holds the previous delay (previous bank). The slots run
element by element, so element e of every lane is read from the banks by
cycle 279 + 16e (lane code 3), before pass 2 overwrites it in the current
bank in cycle 290 + 32e. The solver reads only the operand register after
the slot. The previous bank copies element e of all lanes in the slot of the
last lane.

Partition ports
---------------

At the partition pins ``bc_cycle`` is the top's core cycle less 4. The top
drives the ``cfg_*``, ``cfg_ref_*`` and ``pk_*`` fields of all four
partitions from one shared register each, with a valid or request bit for
each partition.

.. list-table::
   :header-rows: 1

   * - group
     - protocol
   * - ``bc_sample``, ``bc_cycle``, ``bc_period``, ``bc_pass1_on``, ``bc_pass2_on``
     - every cycle: the buffer sample of schedule cycle ``bc_cycle`` (valid in
       cycles 0 to 511), the frame period P and whether pass 1 and pass 2 run
       in this period. The period and both pass flags change together with
       ``bc_cycle`` = 0
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - register write in one cycle: ``cfg_addr`` = {0, lane[1:0], field[2:0]}
       or 6'b100000 for the code page; fields as in the interface
       specification's user registers. The write is in the live registers
       two cycles later (input register, live register)
   * - ``cfg_ref_valid``, ``cfg_ref_lane``, ``cfg_ref_addr``, ``cfg_ref_data``
     - one chip write in one cycle, only in cycles 530 to 561: address page x
       32 + chip, data I in [7:4], Q in [3:0]. The chip reaches the memory
       two cycles later
   * - ``rb_valid``, ``rb_element``, ``rb_i``, ``rb_q``
     - the partition's rebuild sum of element ``rb_element`` in the port
       cycles that carry ``bc_cycle`` = 520 to 527 of every period, 16-bit
       signed, zero when no rebuild covers the sample
   * - ``pk_req``, ``pk_lane``, ``pk_sel``, ``pk_rvalid``, ``pk_rdata``
     - readout request; the response comes exactly 4 cycles later (input
       register, memory, capture at the memory pins, output register).
       ``pk_sel`` 0 to 7 reads s(y(e, t)) of the reported pass (memory, only
       in cycles 430 to 445), 8 the status word, 9 to 11 M(t - 1), M(t),
       M(t + 1) (24 bits, zero extended). The top sends ``pk_sel`` 0 to 11 in
       order with ``bc_cycle`` = 430 to 441 of periods 16 to 27

Status word from ``pk_sel`` = 8: [31] found, [30] reported pass is 2, [29]
near, [28:22] telemetry bits 7 to 1, [8:0] best_t; other bits zero.

For a user that is not found, the status word and the three M words are
zero, but the entry words (``pk_sel`` 0 to 7) hold whatever the peak memory
holds. The top must therefore zero the whole block of such a user, as the
interface specification requires. The 4-cycle response leaves no room for a
register at the peak memory, so its address comes from the input register
through the port multiplexer.

A chip write that meets a pass read or a rebuild chip read takes the
reference memory's port from the read, and an assertion flags it.

The lane fields (lane[1:0] of ``cfg_addr``, ``cfg_ref_lane`` and ``pk_lane``)
are 2 bits wide and carry lanes 0 to 2. The top never sends lane 3. A chip
write for lane code 3 enables no byte, and a readout of lane code 3 returns
the words of lane 2.

Size
----

The RTL is frozen at commit dbbd61a. A later change to it needs a reason
from a report, a review or a failing test, given in its commit. The sizes
below were measured on that RTL with the flow of commit b95df35, by the
flow's synthesis and layout (``make gds`` and ``make unit-sizes``). Units are
counted from a second synthesis that keeps every module, so their sum (30,957
cells a partition) lies about 3% above the flat netlist's.

.. list-table:: Measured size
   :header-rows: 1

   * - level
     - copies
     - synthesized cells
     - registers
     - clock gates
     - placed cells (no fill)
   * - ``laurel_corr``
     - 4
     - 29,958
     - 5,680
     - 58
     - 34,352
   * - ``laurel_hrx`` (own logic)
     - 1
     - 10,046
     - 2,294
     - 51
     - 15,847
   * - whole design
     -
     - 129,878
     - 25,014
     - 283
     - 153,255

The design is about twice the 79,000 placed cells first planned. Release
1.1 places 34,788 cells a partition and 17,245 in the top (156,397 in all),
of which the long-net rule inserts 228 a partition and 311 in the top
(section Long nets). ECO 1 added 128 cells to the top (17,373, 156,525 in
all in release 1.2). Release 1.3, with its clock gates, places 34,713 cells a
partition and 16,516 in the top (155,368 in all), because the gated groups
lose their enable multiplexers. Of the release 1.1
partition's placed cells, 4,298 are buffers and inverters that layout adds
for the kit's fanout limit of 8 and for slew, 1,009 are clock-tree buffers and
823 are ties. The top adds 760 antenna diodes at the partition pins and 1,196
ties on top of 3,630 buffers.

.. list-table:: Partition units, synthesized with every module kept
   :header-rows: 1

   * - unit
     - copies
     - cells
     - registers
     - first estimate of registers (four lanes)
   * - amplitude solver
     - 1
     - 7,827
     - 301
     - none
   * - lanes
     - 3
     - 4,413
     - 519
     - 320
   * - trackers, both passes
     - 6
     - 4,168
     - 912
     - 680
   * - despreader and history
     - 1
     - 4,056
     - 993
     - 740
   * - candidate banks
     - 1
     - 3,878
     - 1,536
     - 768
   * - rebuild
     - 1
     - 2,902
     - 429
     - 340
   * - configuration, live and frame copy
     - 1
     - 1,188
     - 516
     - 340
   * - readout, peak memory control, schedule, reference control, sums
     - 7
     - 2,525
     - 474
     - 350

The first estimate counted one candidate bank, but the tracker needs the
element values of the previous delay as well as of the one in progress, so
there are two banks of 8 elements by 3 lanes, which now keep 30 bits a value
(section Value ranges and register widths). The amplitude solver
was not in the estimate at all, and its six 16 x 16 products made it the
largest unit. The trackers keep three 24-bit sums, the delay and the window
state for each pass and lane. The history holds a 30-bit value for every
element and user (720 flip-flops) ahead of the despread accumulators. Each
configuration field is held twice, live and as the copy that a frame takes at
its pass lag. The estimate also priced the other cells at 11 um2 and 12,600 a
partition, while synthesis needs about 24,000 for the multipliers, adders and
selection.

The amplitude solver has since gone from six multipliers to three (section
Partition schedule, run record Amplitude solver with fewer multipliers). The
tables above keep the figures of the flow runs named there. The flow's
synthesis with every module kept gives the solver 3,957 cells, 196 registers
and 45,505 um2 on commit 0906ef9, against 7,766 cells, 301 registers and
85,662 um2 on commit f3be150, and the flat partition synthesizes to 26,764
cells and 5,577 registers against 30,120 and 5,685. The flow's routed
layout of that RTL, in release 1.4's outline, placed 31,483 cells in
610,738 um2 against 35,228 in 652,827 um2.

The stored values and the lane, despreader and rebuild widths have since
been narrowed to their value ranges (run record Register widths of the
partition). That removes 183 registers by the RTL's widths: 96 in the
candidate banks, 59 in the despreader and history (48 of them in the
history), 9 in the lanes and 19 in the rebuild. The flow's flat synthesis
gives the partition 26,134 cells and 5,394 registers on commit ed8f77f,
against 26,764 and 5,577 on commit 0fcc484, and 541,134 um2 of scan-ready
cell area against 557,708 um2. The unit table above was not synthesized
again. Release 1.5 (commit 8c2536c) places 30,991 cells a partition, 364 of
them spares, in 595,455 um2 on its own outline, and 16,485 in the top
(run record Release 1.5).

.. list-table:: Top units, synthesized with every module kept
   :header-rows: 1

   * - unit
     - copies
     - cells
     - registers
   * - range and bearing unit
     - 1
     - 3,995
     - 704
   * - buffer slices
     - 8
     - 2,926
     - 488
   * - reference queue
     - 1
     - 1,165
     - 499
   * - rebuild sum
     - 1
     - 591
     - 108
   * - broadcast
     - 1
     - 460
     - 201
   * - configuration decoder, report, sample sets, schedule, stream input, other
     - 9
     - 1,526
     - 294

Area recovery
-------------

Release 1.4's top die is 5109.60 x 2570.40 um (13,133,716 um2), and release
1.5 must bring it to 12,477,000 um2 or less with no change of function. The
four partition dies take 44.3% of the top die, and at the top's 52% each
counts as a macro, so the partitions set about 86% of the core that the top
needs. By the outline rule, one point less of partition cell area shrinks
the partition die by 0.85 point, and each point of the partition die is
worth 0.86 point of the top die, so one point of partition cell area is
worth 0.73 point of the top die. One point of the top's own cells is worth
0.04 point. The goal therefore needs about 39,700 um2 (6.7%) less
partition scan-ready cell area on the site and row grid, and the top's own
logic cannot reach it alone (run record Area of release 1.4, which measures
the area of both levels by unit and class with ``make area-breakdown``).

The breakdown put the partition's scan-ready 595,145 um2 at 60.7%
registers, 16.3% arithmetic and 11.0% multiplexing, with the amplitude
solver (87,597 um2) and the candidate banks (107,228 um2) the largest units.
Each change below was estimated before it was made and measured after on
the flow's flat synthesis.

.. list-table:: Recovered partition area, scan-ready um2
   :header-rows: 1

   * - change
     - estimate
     - measured
     - record
   * - amplitude solver on three 16 x 16 multipliers, four cycles an
       element, pass-1 slots every fourth cycle
     - -36,900
     - -37,246
     - Amplitude solver with fewer multipliers
   * - stored I and Q values, lane Q, despreader and rebuild sums narrowed
       to their value ranges
     - -13,431
     - -16,574
     - Registers of the partition held twice or not needed; Register
       widths of the partition
   * - total
     - -50,331
     - -53,820 (594,955 to 541,135)
     -

Layout recovers more without moving the outline, because the rule's growth
is fixed. Ties shared among up to eight pins within 40 um (section Tie
cells) saved 1,633 um2 of routed cells a partition and 3,687 um2 in the top
on release 1.4's netlists (run record Shared ties and layout buffers). The
other candidates of the study, a tracker that keeps one value less and one
lane sample register for the three lanes among them, were left for a later
release, and the previous candidate bank stays, because no memory holds
its value at the cycle that reads it.

Floorplan
---------

The outlines are derived from the synthesized netlists and then fixed. The
core holds the scan-ready cell area, grown for the clock tree, ties and
repairs, plus the macros, at the target utilization and aspect, on the site
and row grid. The growth allowed is what the routed three-lane runs of each
level showed at RTL freeze: 8% for the partition and 24% for the top, whose
antenna diodes at the partition pins come on top. The scan-ready area is the
synthesized cell area without the memories, with every flip-flop at the size
of its scan twin (14.515 um2 more). The floorplan script places these dies
and cores as given, so a later change of synthesis does not move the
outline, and cells that repairs add raise utilization instead.

Release 1.5 derived both outlines again from its own netlists (commit
8fd4a3e with the width recovery of ed8f77f, ``make corr-synth hrx-synth``).
The partition's die follows from its cells alone, and the top's from the
four partition dies, the eight buffer memories and its own cells. The rule
is the one that ``make area-breakdown`` applies (run record Area of release
1.4), which gives release 1.4's outlines exactly from their RTL-freeze
areas.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - release
     - scan-ready cells (um2)
     - macros (um2)
     - utilization
     - aspect
     - core (um)
     - die (um)
   * - ``laurel_corr``
     - 1.0 to 1.4
     - 594,441
     - 99,978
     - 53%
     - square
     - 1183.20 x 1186.92
     - 1203.36 x 1209.60
   * - ``laurel_corr``
     - 1.5
     - 541,135
     - 99,978
     - 53%
     - square
     - 1136.64 x 1137.78
     - 1156.80 x 1160.46
   * - ``laurel_hrx``
     - 1.0 to 1.4
     - 220,834
     - 6,460,096 (8 buffers, 4 partitions)
     - 52%
     - 2:1
     - 5089.44 x 2547.72
     - 5109.60 x 2570.40
   * - ``laurel_hrx``
     - 1.5
     - 224,850
     - 6,007,439 (8 buffers, 4 partitions)
     - 52%
     - 2:1
     - 4917.12 x 2460.78
     - 4937.28 x 2483.46

The top's die falls from 13,133,716 um2 to 12,261,537 um2 (6.6%), against
the goal of at most 12,477,000 um2 (5% less). Each level's die stands as a
goal on ``die_area_um2`` in its own sign-off configuration, and the locked
limits keep release 1.4's outlines as the ceiling.

The core keeps a margin of 10.08 um (21 sites) in x and 11.34 um (3 rows) in
y to the die. The floorplan check holds every placed layout to these dies
and cores, and its utilization (cells and macros over the core) to a band of
50% to 55% for the partition and 49% to 54% for the top. The band's lower
edge leaves room for the placed layout, which lacks the clock tree, the hold
buffers and the antenna diodes, and its upper edge for an ECO.

.. list-table:: Utilization of the layouts
   :header-rows: 1

   * - level
     - outline
     - placed
     - routed
   * - ``laurel_corr``
     - release 1.0 to 1.4 (commit 3f06ceb)
     - 51.0%
     - 52.8%
   * - ``laurel_corr``
     - release 1.5 (commit 8c2536c)
     - 51.8%
     - 53.8%
   * - ``laurel_hrx``
     - release 1.0 to 1.4 (commit 3f06ceb)
     - 51.9%
     - 52.0%
   * - ``laurel_hrx``
     - release 1.5 (commit 8c2536c)
     - 52.0%
     - 52.1%

The partition places its 64x64 peak memory along the north edge with its pins
facing south, the 256x32 reference memory in the south-west corner mirrored
so its pins face north, and every pin on the south edge east of the
reference memory and its 20 um halo. The lanes fill the middle. Metal1 to
Metal4 are blocked over both memories except for a 1 um strip along each pin
edge, where the router reaches the pins.

The top places the four partitions in a row along the north edge, pins
facing south, 39.84 um (83 sites) apart. A channel of 40 um would be 83.33
sites, and the second and third copies would then stand 0.16 and 0.32 um off
the first one's position on the top's site and track grid, so their pins
would meet the tracks differently. Each partition's origin lies on the top's
site, row and track grid, which the floorplan check holds. The channels hold
no rows, because the 20 um halo of each partition covers them, so no rail
there needs a feed. The eight buffer memories stand in a row along the south
edge, mirrored so their pins face north, in pairs 8 sites (3.84 um) apart,
because abutted memories break M1.b and a 0.96 um gap breaks the well rules.
Gaps between the pairs carry the scan ports and the grid. The logic band
between the rows runs from the stream input on the west edge to the report
registers on the east edge.

Each buffer slice's registers and clock gates (206 cells an element after
scan insertion) are held to a strip 40 um deep along its memory's pins, just
outside the memory's halo, so the memory's data, address and control nets
stay short and none crosses the logic band alone. The slice's other cells
follow their registers. The long nets that remain are register to register:
the capture registers to the element select of the broadcast and the
rebuilt sums to the eight slices, which placement and the clock tree stage
buffer for the fanout and slew limits. On the same netlist, the strips
raised the top's setup slack at global route from +0.501 to +1.004 ns and
after routing from +0.641 to +0.756 ns, and cut the buffer memory pins among
the 200 worst setup endpoints from 97 to 57. The buffer-read-to-lane path
keeps its five register stages.

Pins
~~~~

The pins follow committed orders, one file a level (``flow/pins``), which the
floorplan script places and the floorplan check holds. Each row of pins has
an edge, a layer, a pitch and a span in which the script centres it on the
tracks of its layer.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - ports
     - layer
     - pitch (um)
     - span
   * - ``laurel_corr``
     - south
     - all 171 signal ports
     - Metal4
     - 3.36
     - east of the reference memory and its halo (501.12 to 1072.32 um)
   * - ``laurel_hrx``
     - west
     - clocks, resets, ``stream_valid``, ``stream_data``
     - Metal3
     - 4.20
     - centre of the logic band
   * - ``laurel_hrx``
     - east
     - ``report_*``
     - Metal3
     - 4.20
     - centre of the logic band
   * - ``laurel_hrx``
     - south
     - scan ports, in three groups
     - Metal4
     - 4.80
     - the three gaps between buffer memory pairs

The partition's groups run west to east as the top feeds them: the
configuration decoder at the band's west end, the broadcast and clock in the
middle, the rebuilt sums, and the range and bearing unit at the east end.
Every bus runs from bit 0 westmost, so the top's nets into each partition do
not cross.

Release 1.5's narrower partition leaves 643.36 um between the reference
memory's halo and the east halo, less than the 652.80 um that 171 pins take
at the earlier pitch of 3.84 um (eight Metal4 tracks). The pitch is
therefore 3.36 um (seven tracks), and the row takes 571.20 um, centred in
the span. Each pin still has six free tracks beside it.

Power grid
----------

Each level has Metal1 rails along the rows, Metal5 straps over the logic
along the rows, and TopMetal1 straps across them. The top adds TopMetal2
straps, which carry its supply pins and join the partitions' TopMetal1
supply pins. Metal5 straps at a pitch of 20 um cross the memories' upright
Metal4 supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - levels
   * - Metal1 rails
     - along the rows
     - 0.44
     - 3.78 (every row edge)
     - both
   * - Metal5 straps over the logic
     - along the rows
     - 2.2
     - 75.6 a net
     - both
   * - Metal5 straps over the memories
     - along the rows
     - 2.2
     - 20.0
     - both
   * - TopMetal1
     - across the rows
     - 2.2
     - 75.6
     - both
   * - TopMetal2
     - along the rows
     - 4.0
     - 75.6
     - top

Each Metal5 strap lies centred over a rail of its own net (VDD over the rail
nine rows above the core's lower edge, VSS one row higher, and so on every
20 rows), and the rail's via stack to each TopMetal1 strap of that net passes
through it. The generator would join rail and strap with a via bar along the
whole overlap, whose Metal2 to Metal4 pads stop every signal that crosses
the rail, so the power grid script replaces each bar with stacks under the
TopMetal1 straps, as every other rail has.

The straps are sized by what they cost, since they carry almost no current.
A partition draws about 9.6 mA (11.5 mW at 1.2 V in the workload), or about
52 nA for each micron of a rail. A rail fed at both ends of a 75.6 um
segment drops 3.9 uA x 23.2 ohm / 8 = 11 uV in the middle, and a strap joined
only at those ends sits at their potential, so no current flows along it.
Each 2.2 um strap, with the wide-metal spacing of 0.24 um on both sides,
closes 7 of the 0.42 um Metal5 tracks, so one VDD and one VSS strap in each
TopMetal1 pitch of 180 tracks take 7.8% of them. The global route measured
the loss: the partition's Metal5 capacity fell from 369,856 to 342,396
(7.4%) and the top's from 1,849,628 to 1,716,892 (7.2%), with Metal5 use at
18.7% and 7.0% of what is left.

The drop is decided by the TopMetal1 and TopMetal2 straps and the via stacks.
A partition's TopMetal1 strap carries about 0.6 mA (9.6 mA over 16 straps of
a net), against 33 mA that the kit's density limit of 15 mA/um allows at
2.2 um. The top's TopMetal2 straps carry its whole 48 mA over 34 straps of a
net, 1.4 mA each, against 64 mA at 4 um. No strap is wider than 5 um, so
TM2.bR never applies. The static drop limit of 2.5% (30 mV) is shared, 1.25%
(15 mV) for each level, because a partition's cells see both drops. Sign-off
measures each level's drop and the project's own check adds them over the
hierarchy. On the release 1.1 layout the partition drops 0.61 mV (VDD and
VSS) at its worst cell, the top 0.26 mV and 0.28 mV at the partition pins,
0.89 mV (0.07%) over both levels.

Layer RC and stage margins
--------------------------

Every estimate before extraction takes its wire resistance and capacitance
from the layer table ``flow/layer_rc.tcl``, which ``make fit-layer-rc``
fits on each level's routed layout against its extraction at nominal
capacitance (the typical corner's SPEF, ``*C_UNIT 1 PF``, cuts at the LEF's
20 ohm). The table handed over (commit a16edb8) was fitted on layouts that
the same flow had routed before the clock values existed, and the release
1.1 layouts were routed with it. Metal1, TopMetal1 and TopVia1
carry too few long nets to fit and keep the LEF's values.

Sign-off extracts once and scales capacitance by 1.12 at the slow corner and
0.88 at the fast one, so every estimate takes the same factors. A session
that times one corner scales the table itself. The clock-tree stage, which
repairs both corners from the placement, scales each corner's wire values.
Global-route timing writes its estimate at nominal values and reads it back
at each corner's factor, as the routed stages read their extraction, because
the router's global-route estimate gave wrong slack once any value differed
between corners (see ``tools/README.rst``).

The clock nets are fitted apart. Clock trunks run alone on sparse upper
tracks, and the top's extract at 0.085 to 0.093 fF/um on Metal5 against the
0.149 fF/um that signal bundles give the layer, so with the signal values the
estimate put 15% (partition) and 12% (top) too much capacitance on the clock
nets and the top's clock latency read about 0.3 ns long at the slow corner.
The clock values are fitted to each clock net's extracted total, weighed by
that total, and global-route timing scales each clock net by the layers of
its guides.

.. list-table:: Layer table as handed over (ohm/um, fF/um, ohm a cut)
   :header-rows: 1

   * - layer
     - ``laurel_corr`` R
     - ``laurel_corr`` C
     - ``laurel_corr`` clock C
     - ``laurel_hrx`` R
     - ``laurel_hrx`` C
     - ``laurel_hrx`` clock C
   * - Metal2
     - 0.618
     - 0.173
     - 0.148
     - 0.455
     - 0.125
     - 0.152
   * - Metal3
     - 0.571
     - 0.167
     - 0.142
     - 0.596
     - 0.157
     - 0.121
   * - Metal4
     - 0.589
     - 0.139
     - 0.122
     - 0.447
     - 0.126
     - 0.120
   * - Metal5
     - 0.442
     - 0.138
     - 0.130
     - 0.558
     - 0.149
     - 0.119
   * - Via1 to Via4
     - 15.9
     -
     -
     - 13.4
     -
     -

The fitted resistances differ from the extraction's 0.44 ohm/um and 20 ohm a
cut because the fit puts into them what a layer value cannot otherwise
carry: coupling, the detailed route's cut count and the shape of its trees.
The fit foretold every layer's median delay error within 7%, but only 47% to
84% of a layer's nets over 200 um within 20%, against the 90% that the
specification asks. The four diagnosed attempts and their figures are in the
run records (Correlation of the global-route estimate with sign-off,
Correlation, third attempt, and Release 1.1).

Long nets
~~~~~~~~~

Repair to the Liberty limits leaves drive-1 cells on long nets, and their
slow edges are what the estimates time worst. Each net whose pins span more
than 400 um is therefore held to a 0.5 ns edge at the slow corner: a buffer
or inverter that drives it is sized up until the edge meets the target, and
any other driver gets a sg13g2_buf_2 after it, sized the same way. Repair
also cuts any wire over 1,200 um. The rule runs after placement, after the
clock-tree repair (whose setup repair resizes cells for area) and on the
global routes.

The figures follow from the slow corner's Liberty and the layer table. A
buffer of drive N adds about 6.3/N ns of output edge per pF (sg13g2_buf_1
gives 0.69 ns at 108 fF and sg13g2_buf_4 0.69 ns at 432 fF), and a placed
wire carries 0.149 fF/um at nominal, 0.167 fF/um at the slow corner.

.. list-table:: Long-net figures
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - slew target
     - 0.5 ns
     - the limit at which a trial on release 1.0 removed every endpoint that
       lost more than 0.3 ns from global route to sign-off
   * - long net
     - over 400 um
     - a drive-1 cell meets 0.5 ns at 79 fF; less about 5 fF of loads, that
       is 440 um of wire
   * - longest wire
     - 1,200 um
     - a sg13g2_buf_4 with eight loads (224 fF) gives 0.37 ns, and the
       wire's own RC (0.9 rcL², 0.558 ohm/um) adds 0.12 ns

In the top each partition output gets a buffer at its pin, so that the pin
drives the load that the partition's constraints give it (10 fF, a top-level
flip-flop input and about 60 um of wire) and the buffer is sized for the
top's wire by the rule. The partition's constraints are unchanged.

Margins
~~~~~~~

The flow keeps these margins at each stage. They are set where the estimate
is known to be optimistic and are not relaxed after routing.

.. list-table:: Margins of the flow
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - reason
   * - clock tree repair
     - 0.05
     - 0.06
     - routing and extraction took about 20 ps of hold at the fast corner
   * - clock pins of the memories
     - 
     - 0.07 more uncertainty
     - hold into the kit's SRAMs needs 0.1 ns in hand to pass sign-off
   * - global route repair
     - 0.02
     - 0.02
     - only where a corner misses
   * - timing ECO after routing
     - 0.02
     - 0.02
     - only where a corner misses

In release 1.1 the long nets' capacitance on the global routes lies within
3% of sign-off's at every corner (medians +1.2% partition, +2.6% top), where
the single capacitance of 1.0 read 9% to 10% low at the slow corner and 15%
to 16% high at the fast one. From global route to sign-off no endpoint moves
more than 0.3 ns at the fast corner and none loses more than 0.3 ns, but 232
endpoints at the slow corner gain more than that, mostly the top's
buffer-memory data and reset pins: the estimate at the slow corner is
pessimistic on the top's clock latency and long band nets. None that kept
0.3 ns at global route fails sign-off. The run records (Correlation, fourth
attempt, and Release 1.1) give what each change moved.

Tie cells
---------

Every flip-flop of the kit has a reset pin, so a flip-flop without a reset
has RESET_B tied high, and the memories' unused inputs are tied as well
(A_DLY high, the BIST inputs low). That makes 4,324 constant pins in the
partition and 2,604 in the top. Global placement gives each pin a tie of its
own, so that the placer sees no constant net with many loads. Detailed
placement then shares them: a tie takes up to 8 pins, the kit's fanout limit,
whose centres lie within 40 um of it along the routing grid, and it stands at
their median, or at the nearest halo edge where the median falls inside a
macro's halo. The shared nets are held dont_touch, so that no later repair
merges, splits or buffers them.

The radius covers the two kinds of load that share a tie.

* Eight scan flip-flops (sg13g2_sdfrbpq_1, 63.5 um2) at the placer's target
  density of 0.65 fill a square of 28 um, whose corners lie 28 um from its
  centre along the grid.
* The memories' BIST pins stand 5.3 to 5.6 um apart along the pin edge, so
  eight of them span 39 um, and their tie stands beyond the 20 um halo. The
  farthest pin is then 19.5 + 20 = 39.5 um away.

A full group has at most 8 x 40 = 320 um of wire from its tie, or 53 fF at the
slow corner, which with the pins stays far below the tie's capacitance limit
of 0.3 pF. No tie net reaches the 400 um span of the long-net rule, and a
constant net has no delay or slew to time.

.. list-table:: Pins that share a tie
   :header-rows: 1

   * - pin
     - tie
   * - inputs of standard cells
     - shared
   * - memory BIST inputs other than A_BIST_EN
     - shared
   * - memory A_BIST_EN, A_DLY and tied functional inputs
     - one a pin
   * - partition pins in the top
     - one a pin (none is tied)
   * - inputs of spare cells
     - the cluster's own tie (section Spare cells)

While A_BIST_EN is low, the memory ignores its other BIST inputs (the kit's
SRAM datasheet, Operation Tables), so noise on their shared net cannot act on
it. A tie that stands in a slice strip of the top joins the strip's group,
because the legalizer keeps other cells out of the strip.

.. list-table:: Ties before and after sharing (run record Shared ties and layout buffers)
   :header-rows: 1

   * - level
     - constant pins
     - ties before
     - ties after
     - pins on full ties
     - farthest cell pin (um)
     - farthest memory pin (um)
   * - ``laurel_corr``
     - 4,324
     - 826
     - 601
     - 3,608
     - 49.7
     - 45.0
   * - ``laurel_hrx``
     - 2,604
     - 1,195
     - 690
     - 1,296
     - 46.5
     - 48.7

Legalization moves a tie up to about 10 um from its median where the rows
are full, so a pin can end a little beyond the radius. In the top, 336 memory
pins keep a tie each: the bit masks and data bits that synthesis ties (256
A_BM and 64 A_DIN pins), A_BIST_EN and A_DLY.

Spare cells
-----------

A fault found after masks is cheapest to mend on the metal layers alone, so
both levels carry spare cells in their base layers from release 1.4 on. The
spares stand in clusters, each with the mix below. It covers the cells that
ECO 1 added (two-input gates, inverters, AND-OR-invert and OR-AND-invert
gates, exclusive-OR, multiplexer and buffer) and the design's own scan
flip-flop with reset. The stage ``4_spare_cells`` places them after global
placement and before scan stitching.

.. list-table:: One spare cluster
   :header-rows: 1

   * - cell
     - count
     - area (um2)
   * - sg13g2_nand2_1
     - 2
     - 14.5
   * - sg13g2_nor2_1
     - 2
     - 14.5
   * - sg13g2_inv_1
     - 2
     - 10.9
   * - sg13g2_a21oi_1
     - 1
     - 9.1
   * - sg13g2_o21ai_1
     - 1
     - 9.1
   * - sg13g2_xor2_1
     - 1
     - 14.5
   * - sg13g2_mux2_1
     - 1
     - 18.1
   * - sg13g2_buf_1
     - 1
     - 7.3
   * - sg13g2_sdfrbpq_1
     - 2
     - 127.0
   * - sg13g2_tielo
     - 1
     - 7.3
   * - in all
     - 14
     - 232.2

Reach
~~~~~

An ECO's new nets are neither buffered nor sized, so a spare gate of drive 1
must drive them alone. Such a gate meets the 0.5 ns slew target of the slow
corner with 440 um of wire (section Long nets). A register and its nearest
cluster are therefore kept within 350 um of each other, counted along the
routing grid from the register's origin to the origin of the cluster's
first flip-flop. That leaves 90 um (20%) for the router's detours and the
pins' own load, and it bounds the wire that a spare adds to a path at about
0.35 ns at the slow corner. The stage plans its sites to 330 um, because
detailed placement moves a register by up to 16 um and a cluster by up to
11 um after it.

Placement
~~~~~~~~~

A cluster is placed only on a row segment wide enough for the whole cluster
(61.4 um). The floorplan cuts the rows round every memory and partition and
their 20 um halos, and the stage also leaves out the regions of the top's
slice strips, which the legalizer keeps for the strip's own cells. The
stage reads the rows, regions and blockages of the floorplan that it is
given and names no coordinate, so the clusters follow a new outline or
macro placement without a change to the stage.

Lattice points stand at multiples of the reach from the core's lower-left
corner, on the points whose two indices have an even sum (columns 700 um
apart, rows 350 um apart, every other row shifted by 350 um). The points
within 350 um of a lattice point along the grid form a square turned by 45
degrees, and these squares tile the core. A point is kept only where it is
the nearest for some register. Its cluster goes to the nearest legal site,
unless that site leaves some of the point's registers beyond 330 um. The
cluster then goes to the site within 330 um of the point that keeps the
most of them, which moves every point in a keep-out or off the core and
shifts most others a little towards their registers.

Each control unit gets one more cluster for every hundred of its registers,
at least one, each at the legal site nearest the centre of an equal share of
the unit's registers taken from west to east.

The stage then measures every register to its nearest cluster. While some
are beyond 330 um, it adds a cluster at the legal site, within 330 um of
one of them, that brings the most of them within 330 um, and measures
again. Finally it reads the placed clusters back, prints the farthest
register with its distance and nearest cluster, and stops the flow when any
register is farther than 350 um. The finishing stage repeats this check on
the final placement, and ``make spare-reach-bad`` shows that the check stops
the stage when the cluster that alone serves the most registers is left
out.

.. list-table:: Spares of each level (``make corr-route hrx-route`` at commit c557662, run record Spare cluster reach)
   :header-rows: 1

   * - figure
     - partition
     - top
   * - lattice points kept
     - 10
     - 22
   * - control-unit clusters
     - trackers 9 (912 registers), configuration 5 (516), readout 1 (75)
     - configuration decoder 1 (94), sample sets 1 (56), report 1 (34)
   * - clusters added for reach
     - 1 (8 registers)
     - 1 (17 registers)
   * - clusters
     - 26
     - 26
   * - spare cells
     - 364
     - 364
   * - spare area
     - 6,038 um2
     - 6,038 um2
   * - share of the placed cells
     - 1.00% of the cells, 0.95% of their area
     - 2.3% of the cells, 2.2% of their area
   * - farthest register from a cluster, at the stage
     - 326.8 um
     - 329.9 um
   * - farthest register from a cluster, final layout
     - 324.8 um
     - 325.3 um

The top's share is higher because its registers are spread along the whole
5 mm logic band (the eight buffer slices beside their memories), which needs
a lattice point every 700 um in three rows. The lattice points of the
southern row fall in the buffer memories, and most of their clusters stand
just above the slice strips. The shares are taken at the stage, against the
cells placed by then.

Connections
~~~~~~~~~~~

Every gate input of a cluster is tied low through the cluster's one
sg13g2_tielo, and every gate output is left open. The gates and the tie
cell are marked dont_touch, so that repair neither sizes nor removes them
and the tie is not split. The flip-flops are not marked, because the
clock-tree builder stops at a dont_touch sink. Each flip-flop is a sink of
the free core clock from the base on, with RESET_B on the core reset,
SCE on ``scan_en`` and D tied low, and scan stitching puts it on a chain.
An ECO that uses a spare flip-flop therefore adds no sink to the tree, and
the flip-flop stays scan-tested. In the run of the table above, the chains
are 2,868 and 2,869 flip-flops long in the partition (2,842 and 2,843 in
release 1.3) and 1,175 and 1,176 in the top (1,149).

Spares are placed cells, so the floorplan check counts them in the
utilization (design review of release 1.4, S2). The placed-cell figures in
the run records give the spares apart. In the same run the routed
utilization is 53.6% in the partition and 52.1% in the top (53.0% and 52.1%
in release 1.3).

Power
~~~~~

Spare gates with tied inputs draw only leakage, but the spare flip-flops
are clocked in every cycle. On the base of release 1.4 (run record Base of
release 1.4, 25 clusters a partition and 24 in the top) their clock pins
take 0.250 mW a partition and 0.239 mW in the top, about 5 uW each, and the
free clock's tree, which must now reach every cluster, takes 0.59 mW more in
a partition and 0.15 mW more in the top. The receiver draws 47.08 mW by
sign-off (47.22 mW summed over the four copies), against 43.28 mW in release
1.3 and the goal of 48.0 mW, which stays. The power of the 26 clusters of
each level has not been measured.

Clocking and reset
------------------

``core_clk`` (8.680 ns) clocks everything but the stream input registers,
which ``stream_clk`` (core_clk / 3, made outside the block) clocks. The
stream-to-core transfer is a timed synchronous path of one core period, and
the core learns which core cycle follows a stream edge from a toggle
register, so the transfer needs no synchronizer. Resets, their synchronizers
and their minimum lengths are given in the interface specification.

The partition takes the top's synchronized ``core_rst_n``. Clock gates are
the kit's sg13g2_slgcp_1 behind a wrapper, with the test enable on
``scan_en``. Every flip-flop is a scan flip-flop in the layout. In the RTL
the partition reads neither ``test_mode``, since it has no synchronizer to
bypass, nor ``scan_in``, and it drives ``scan_out`` at 0 until the layout
stitches its chains. The top passes the partitions' chains through to
``scan_out[7:0]``, drives ``scan_out[9:8]`` at 0 and reads ``scan_in[9:8]``
only once the layout has stitched its own chains.

The stream reset reaches the core only through the in-reset bit. The
synchronized ``stream_rst_n`` sets it asynchronously, and it clears at the
first stream edge after the synchronized reset releases, so it is the only
stream register that can change between stream edges. The toggle has no
reset. It flips at a stream edge with ``stream_valid`` high while the stream
side is out of reset, holds during a stream reset and clears at a stream
edge while ``core_ready`` is low. The stream data register loads the port at
each stream edge with ``stream_valid`` high and has neither a reset nor a
valid bit of its own, because the core reads it only in the cycle after a
flip.

At each core edge the core registers whether the toggle has moved and one
sample of the in-reset bit (``stream_closed``). ``take_valid`` is the moved
bit masked with that sample, and the decoder closes an open packet on the
same sample, so a word is taken once or lost and is never taken in the
cycle of the close. A stream reset that falls between core edges A and
A + 1 loses the word sampled at edge A. When it falls so close to edge A + 1
that the bit arrives after that edge, the core takes that word at edge A + 1
and sees the reset one edge later. ``stream_closed`` is a one-stage
synchronizer on the assertion of the reset. A change in its setup window
can resolve either way, which moves the close by one cycle, and the
flip-flop has most of a core period to settle before the take logic, the
decoder and the decoder's clock gate read it.

These partition registers have no reset: the sample, lane, product,
accumulator, magnitude and sum registers, both candidate banks, the history,
the solver and despreader pipelines, the rebuild chips and sums, and both
memory capture registers. Each is written before its value can reach an
output. The previous bank is cleared at the frame start, because delay 0
reads it as zero.

Clock gating
------------

Every group of partition registers that loads on exactly the same enable has
a clock gate of its own, so its registers need no enable multiplexer at D.
Groups of about a word (31 bits) and wider have gates. No gate's enable
depends on a register of its own group. The partition has 40 + 6 x ``LANES``
gates for these groups, 58 with three lanes, and release 1.3 adds ten gates
for narrower groups that load rarely (section Power), 68 in all. The top has
73 gates.

.. list-table:: Clock gates of the partition
   :header-rows: 1

   * - gate
     - gates
     - enable
     - registers
   * - ``u_config.u_live_gate``
     - 1
     - any register write
     - live page and fields
   * - ``u_config.u_copy_gate``
     - 1
     - frame start
     - settings of the frame
   * - ``u_front_gate``
     - 1
     - ``lane_enable``
     - sample, chip, product and accumulator registers of all lanes
   * - ``u_magnitude_gate``
     - 1
     - element done or magnitude done
     - absolute values and magnitudes of all lanes
   * - ``u_sum_gate``
     - 1
     - ``sum_load``
     - magnitude sums of all lanes
   * - ``g_lane[l].u_tracker1.u_step_gate``, ``u_tracker2.u_step_gate``
     - 2 x ``LANES``
     - update of that tracker, or frame start
     - last two sums, pending, window and found flags, window end, near
   * - ``g_lane[l].u_tracker1.u_best_gate``, ``u_tracker2.u_best_gate``
     - 2 x ``LANES``
     - confirmation or closing at an update of that tracker, or frame start
     - best delay, the three sums of the best peak, tap pair
   * - ``u_banks.g_element[e].u_current_gate``
     - 8
     - element e done
     - element e of the current bank, all lanes
   * - ``u_banks.g_element[e].u_previous_gate``
     - 8
     - copy of element e, or frame start
     - element e of the previous bank, all lanes
   * - ``u_despreader.g_lane[l].u_history_gate``
     - ``LANES``
     - candidate write of user l, or the last despread step after element 7
       of a symbol it despreads
     - history of user l
   * - ``u_despreader.u_operand_gate``
     - 1
     - despread window or operand valid
     - operand and product registers
   * - ``u_despreader.g_accumulator[l].u_accumulator_gate``
     - ``LANES``
     - product of lane l
     - accumulator of lane l
   * - ``u_rebuild.u_plan_gate``
     - 1
     - plan
     - symbol sets and chip indices of all lanes
   * - ``u_rebuild.u_chip_gate``
     - 1
     - chip capture
     - rebuild chips
   * - ``u_rebuild.u_term_gate``
     - 1
     - amplitude data
     - term and its element
   * - ``u_rebuild.g_element[e].u_sum_gate``
     - 8
     - term of element e
     - sum of element e
   * - ``u_rebuild.u_output_gate``
     - 1
     - output load
     - ``rb_element``, ``rb_i``, ``rb_q``
   * - ``u_solver.u_coefficient_gate``
     - 1
     - operand load
     - gain and cross coefficients
   * - ``u_solver.u_product_gate``
     - 1
     - the four product stages of a solve
     - the three products and their step
   * - ``u_peak.u_slot_gate``
     - 1
     - slot action, or a turn of the operands by the solver
     - solver operands
   * - ``u_peak.u_capture_gate``
     - 1
     - peak memory read
     - peak read data
   * - ``u_readout.u_word_gate``
     - 1
     - first readout stage
     - register word and its source
   * - ``u_readout.u_data_gate``
     - 1
     - second readout stage
     - ``pk_rdata``

Narrower groups keep their enable as a multiplexer, under a wider gate or
as plain enable flip-flops, because gates for them would add dozens of
gates a partition to save the last 526 multiplexers. The table counts them
in the synthesized netlist of the release 1.3 run (commit a0d1021), whose
flip-flop names carry the generic cell that synthesis mapped, with ``make
enable-flops`` and ``ENABLE_NETLIST`` set to that run's
``build/corr/synth.v``. The routed netlist gives the same counts. Release
1.2 had 558, and the chip word (24) and the peak entry address and flags (8)
lost their multiplexers to ``u_reference.u_capture_gate`` and
``u_peak.u_entry_gate``.

.. list-table:: Partition registers that keep an enable multiplexer, three lanes, release 1.3
   :header-rows: 1

   * - registers
     - flip-flops
     - reason
   * - live configuration fields and page
     - 258
     - one field of 16 bits a write, and writes are rare
   * - tracker window end
     - 54
     - 9 bits, loaded at the first candidate of a window
   * - rebuild chips
     - 48
     - 8 bits a chip index
   * - tracker compare and action flags
     - 60
     - each loads at either the compare or the update of its pass, under
       ``u_decision_gate``, which opens for both
   * - other enable flip-flops
     - 106
     - solver write data (32), telemetry bits (21), the despreader, rebuild
       and readout state, and the reference write request

Two groups load together only because the RTL was arranged for it. The
tracker keeps the sum before the previous one at every update, which is
M(t - 1) of a pending candidate t, since a pending candidate is confirmed or
replaced at the next update. The despreader writes a symbol's values into
the history at its last step (step 2 x ``LANES`` - 1) after element 7, for
all eight elements of the user at once. The current bank still holds them
all then, because pass 2 overwrites element e only in cycle 290 + 32e and
the next pass 1 only in cycle 34 + 32e.

The current bank loads from the lane accumulators, which change in every
cycle of a pass, so their value is held at zero between element ends before
it reaches the bank. A flip-flop whose gate is off holds its clock low, and
its master latch would otherwise follow D and draw power in every cycle.

Every gate adds run time to the top-level testbench, roughly in proportion
to the number of gates, and the bench must stay within the sign-off budget
of 40 s. Weigh a new gate against the bench time (run record Partition clock
gating).

Power
-----

The block draws its workload power mostly in clock networks and memories.
Power is judged on the testbench's ``workload`` run at the typical corner,
with the activity of the final netlist and the extracted parasitics, which
is sign-off's power check. The top's figure counts each partition copy at
the figure of ``u_corr0``. The limit for the whole receiver is 48.0 mW, 15%
below the 56.50 mW of release 1.2.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The base of release 1.3 (release 1.2's function built from the RTL, run
record Base of release 1.3) gives the groups below. ``make
power-breakdown`` writes them from sign-off's power report of each level and
the level's netlist.

.. list-table:: Workload power of the base, mW
   :header-rows: 1

   * - group
     - partition
     - top's own cells
   * - clock tree buffers
     - 2.014
     - 2.957
   * - clock gates
     - 0.106
     - 0.093
   * - register clock pins
     - 2.716
     - 2.796
   * - registers, data and output
     - 1.678
     - 0.700
   * - combinational logic
     - 1.965
     - 1.663
   * - SRAMs
     - 2.687
     - 3.463
   * - leakage
     - 0.008
     - 0.006
   * - total
     - 11.174
     - 11.679

In the base, a register on the free clock costs about 4.6 uW in its clock
pin and in the leaf of the tree that drives it, even when its output never
changes. A register behind a closed gate costs about 0.08 uW, and a gate
(``sg13g2_slgcp_1``) about 1.8 uW. The partition has 397 registers on the
free clock (2.01 mW), of which 286 change in fewer than 1% of cycles. The
top has 629 (3.20 mW), of which 436 are nearly idle. The tree ahead of any
gate takes 1.53 mW in the partition and 2.89 mW in the top, and shrinks as
registers move behind gates. Each read of the reference memory costs 26 pJ
at the typical corner, and the base reads it in every pass cycle, also in
periods in which the pass is off.

Gated cycles
~~~~~~~~~~~~

No cycle of the period is idle as a whole. The cycles after the passes
carry the pipeline's tail (a buffer read of cycle 511 reaches the lane
multipliers up to five cycles later), the cancellation's read-modify-write
at the buffer pins and the rebuild products in the lanes. A group is
therefore gated only in the cycles in which no reader uses it, derived for
each group from the schedule. A gated register must hold, in every cycle in
which any reader uses it, the value that the ungated register held. The
partition's lanes keep their gate ``u_front_gate``, open for the lane loads
of both passes, the products and the accumulations (cycles 0 to 516 when
both passes are on), which covers the tail.

.. list-table:: New gates of the partition and the cycles in which they open
   :header-rows: 1

   * - gate
     - registers
     - opens for
     - cycles open in 600
   * - ``u_interface_gate``
     - interface fields of configuration, reference writes and peak
       requests (63)
     - a valid at the pins, and the registered valid one cycle later
     - 2 a write or request, about 13 in readout periods
   * - ``u_schedule.u_sample_gate``
     - lane sample (24)
     - a lane load in the next cycle, decoded from the pins
     - 512 with both passes on
   * - ``u_reference.u_capture_gate``
     - chip word (24)
     - a reference read
     - 512 with both passes on
   * - ``u_schedule.u_tag_gate``
     - element and pass tags of lane stages 2 to 6 (18)
     - the end-of-element strobes
     - 80
   * - ``u_schedule.u_slot_gate``
     - slot index (5, new)
     - a slot load in the next cycle
     - 48
   * - ``u_decision_gate``
     - compare and action registers of every tracker (60)
     - compare or update of either pass
     - 4 (261, 262, 517, 518)
   * - ``u_despreader.u_state_gate``
     - despreader bits, symbol and state (38)
     - element 0 done, magnitude done, product, decision or frame start
     - 19, up to about 130 while despreading
   * - ``u_rebuild.u_state_gate``
     - rebuild state and product index (20)
     - frame start, check, plan or amplitude data
     - 26
   * - ``u_peak.u_entry_gate``
     - peak entry address and flags (8)
     - a slot load
     - 48
   * - ``u_solver.u_stage_gate``
     - entry tags and sets of the load and the write, and write data (44)
     - an operand load or solve stages 0 to 4
     - 6 a solve, none in most periods

.. list-table:: New gates of the top and the cycles in which they open
   :header-rows: 1

   * - gate
     - registers
     - opens for
     - cycles open in 600
   * - ``u_broadcast.u_sample_gate``
     - broadcast samples (96)
     - a capture at the buffer pins in the cycle before, or a tap that moves
       to the next element
     - about 454 on the workload
   * - ``u_broadcast.u_period_gate``, ``u_lead_gate``
     - broadcast period and pass flags (44), their lead copies (11)
     - the wrap of the lead count
     - 1 each
   * - ``g_element[e].u_slice.u_command_gate`` (8)
     - address and write bits of buffer e (11 each)
     - a command for the buffer, and the cycle after an access
     - 72
   * - ``u_range_bearing`` status, preceding, magnitude and window gates (4)
     - holding registers of the interpolation and phase window (75)
     - their load cycles in readout periods
     - 1 to 122 in 12 of 512 periods
   * - ``u_schedule.u_period_gate``
     - period, frame and their flags (27)
     - cycles 512 and 599
     - 2
   * - ``u_sets_gate``
     - the sample-set unit (56)
     - a sample word taken, cycle 512 or a status cut
     - 9
   * - ``u_decoder_gate``
     - the configuration decoder (93)
     - a configuration word taken in this or the three cycles before, a
       stream close or a status cut
     - none in steady operation
   * - ``u_reference_queue`` pointer, batch and chip gates (3)
     - queue pointers, batch size and chip fields (31)
     - a push or pop, cycle 521, a chip taken
     - 0 to 1 in steady operation
   * - ``u_stream_input.u_word_gate``
     - stream data word (32, on ``stream_clk``)
     - a valid stream word
     - 8 of 200 stream cycles

The decoder's gate stays open for three cycles after each configuration
word, because the decoder holds a register write for ``HoldCycles`` before
its slot. If ``BroadcastLag`` or ``HoldCycles`` change, the history in
``u_word_take`` must grow with them. The broadcast registers feed partition
ports, which the partitions register in every cycle, so the broadcast sample
may hold only while its input cannot change.

Other changes
~~~~~~~~~~~~~

The partition reads the reference memory for a pass tap only when that pass
is on in the period. The pass flags change only with ``bc_cycle`` = 0
(section Partition ports), so the flags of the period hold for the lane
cycle that a read serves. The reads at the end of a period, which serve the
first taps of the next period, always go. The lane magnitude input is held at
zero between element ends, as the bank input already was, so that the
gated magnitude registers see no toggling D. The buffer slices keep their
write bits low between accesses and hold their address, and the reference
queue's chip fields and the report data hold their inputs between loads.

Gating by user enable was not made. The workload enables every user, so it
would save nothing on the judged figure.

Estimates and goals
~~~~~~~~~~~~~~~~~~~

Each gate's saving was estimated before its first layout as n x 4.5 uW x
(1 - open cycles / 600) less 1.8 uW for the gate, for n registers. The
estimate leaves out the free tree, which shrinks too. The skipped reference
reads were estimated from the pass flags of the workload (each pass off in
14.8% of periods) as 0.38 mW.

.. list-table:: Estimated savings, mW
   :header-rows: 1

   * - change
     - partition
     - top's own cells
   * - new gates
     - 1.17
     - 1.99
   * - reference reads of a pass that is off
     - 0.38
     -
   * - total
     - 1.55
     - 1.99
   * - estimated figure
     - 9.62
     - 9.69

The top's configuration sets a goal of 48.0 mW on its power figure. The
partition's configuration sets 9.58 mW, the share of each copy when the top's
own cells take their estimated 9.69 mW of the 48.0 mW. Because sign-off
measures one copy and gating makes the copies' activity differ, ``make
power-sum`` measures the workload power of each of the four copies and of
the top's own cells on the routed netlists and fails above 48.0 mW (checks
guide, section Summed power).

Status counts per report
------------------------

The four status counts cover one report interval each and stop at 65,535
(interface specification, section Reports). Release 1.2 made this change as
ECO 1 on the routed top of release 1.1 (commit 71c428c builds it). From
release 1.3 on it is part of the RTL, the reference model and the testbench,
and both levels are built from them.

Function
~~~~~~~~

The cut of each count is the cycle in which the report formatter captures
it. The formatter registers status 0 in cycle 589 of the readout's last
period (frame period 27, with ``framed`` and ``has_previous`` set) and
status 1 in cycle 590, from the counts as they stand in that cycle. In the
same cycle each count restarts with the events of that cycle, so that the
next report counts them:

.. list-table:: Next value of a count
   :header-rows: 1

   * - case
     - set counts (received, flagged, dropped)
     - packet count
   * - cut of the count
     - the outcome of the cycle (0 or 1)
     - the drops of the cycle (0 to 2)
   * - count plus the events passes 65,535
     - 65,535
     - 65,535
   * - otherwise
     - count plus the outcome
     - count plus the drops

Received and flagged are cut with status 0, sets dropped and packets dropped
with status 1. A set closes only in cycle 512 (the RTL's cycle, one after the
interface's), so a set count never has an event in its cut cycle. Core reset
clears every count, and no cut comes before the first report, so the first
report counts from the reset.

Packets for users 12 to 15
~~~~~~~~~~~~~~~~~~~~~~~~~~

A 12-user part shares the host software of the 16-user part, which also
writes the settings of users 12 to 15. In a 12-user build the configuration
decoder discards a complete register write to an address from 0x1C0 to 0x1FF
and a complete reference packet whose header names user 12 to 15, and counts
neither as dropped (interface specification, section Configuration packets).
An incomplete packet for users 12 to 15, closed by a header or a stream
reset, and every payload word outside a packet still count, because they show
a fault of the link. Every other packet outcome, the cuts and stops of the
counts and the reports are as described above. In a 16-user build
(``LANES`` = 4) users 12 to 15 are users like any other, so their reference
packets are queued and a write to an undefined address among 0x1C0 to 0x1FF
counts.

In the 12-user build a reference header whose user bits [3:2] are 11 opens a reference packet
of 16 payload words like any other, with its word index, so a header or a
stream reset before its 16th word counts one drop and a payload word after
it counts as outside a packet. Only its queue push and its queue-full drop
are masked, by the user bits that the decoder holds for the queue entry, so
such a packet never fills the queue. A header counts as reserved only for
kinds 2 and 3. A register write is counted when its payload word is
taken, and the decoder keeps only the address class of the header by then,
so one register holds the class of the last header:

.. list-table:: Class register of the last header
   :header-rows: 1

   * - register
     - clock and reset
     - loaded
     - value
   * - ``u_config_decoder.address_absent``
     - the decoder's gated clock, core reset to 0
     - at every header
     - 1 for a register header (kind 0) whose address bits [11:6] are
       000111, 0 for any other header

The register masks only the drop of a register packet's payload word, which
is counted when none of ``address_page``, ``address_user`` and
``address_absent`` is set. Because the register is loaded at every header
and read only in an open register packet, a reference packet for user 5 that
the next header cuts short after a write to user 13 still counts. A register
loaded only at register headers and applied to every drop would hide that
drop (design review of release 1.4, S1). The decoder's gate opens for every
configuration word (section Gated cycles), so every header reaches the
register without a free clock.

Release 1.4 made this change as ECO 2, a metal-only ECO from spare cells on
its routed top (commit 99337eb builds it). There the register was a spare
scan flip-flop on the free clock, held by a spare multiplexer between
headers. The ECO and the release are recorded in ``runs/eco2.rst`` and
``runs/release_1_4.rst``. From release 1.5 on the change is part of the RTL,
the reference model and the cases, and both levels are built from them.

Verification
~~~~~~~~~~~~

The bench's run ``counts`` (960,931 cycles) puts drops in and after each cut
cycle, sets of each kind on both sides of a cut, a core reset in a cut cycle
and one in mid-interval, stream resets that drop an open packet next to both
cuts, a late first mark with five sets before it, and enough payload words
outside packets to stop the packet count at 65,535 within one interval. The
set counts reach 65,535 only after 65,536 periods without a mark, which no
bench run reaches, so their stop is proved instead. ``make count-proofs``
proves by k-induction on the sample-set unit and the configuration decoder
that each count restarts at its cut, steps by the outcome of its cycle and
holds when full, and ``make count-proofs-bad`` fails the same proofs at the
hold on copies in which a full count wraps.

The run ``absent_users`` (324,012 cycles) puts each way in which a packet for
users 12 to 15 can end next to drops that still count, and ``config``
expects 11 drops, because its writes to 0x1F6 and to user 12 and its
reference packet for user 13 are discarded without a count. ``make
count-proofs`` also proves the packet count against the packet outcomes of
the interface from any count and packet state, and ``make decoder-bench``
checks the decoder's count in every cycle against its own model of those
outcomes. Both have faulty twins of the decoder that must fail (checks
guide, sections Packet rules of the decoder and Decoder bench).
