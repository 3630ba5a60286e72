Registers of the partition held twice or not needed
====================================================

The next release needs a smaller partition. The run record Area of release
1.4 (section Partition area for a smaller top die) asks for 39,705 um2 less
scan-ready cell area out of 595,145 um2, with the function, the memories,
full scan, the clock gates, the five-cycle path from buffer read to lane
multiplier, the report latency and 115.2 MHz unchanged. The amplitude
solver's multipliers are being reworked apart and are left aside here.

This study looked for registers whose value another register or a memory
also holds in every cycle that reads it, and for registers that the
function does not need. Seven changes remove 608 of the 5,685 registers and
44,709 um2 of scan-ready area in the flow's synthesis (550,436 against
595,145 um2), and the partition built with them gives the same ports as the
present one in every cycle that the top samples, in all ten bench cases.
The previous bank, the frame copy of the configuration and the history are
not held anywhere else and stay. No file under ``rtl/``, ``tb/`` or
``tests/cases/`` was changed.

Runs
----

All runs used the RTL and flow of commit cf2fb4d and at most four threads.
The scratch copies below lie under ``build/study`` and are not committed.

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - result
   * - baseline synthesis
     - ``make build/corr/synth.v``
     - 30,118 cells, 5,685 registers, 595,144.973 um2 scan-ready, equal to
       release 1.4's figures
   * - read-cycle checks
     - a copy of the partition RTL with counters that compare two registers
       (or a register and a memory word, or a register and a derivation) in
       every cycle in which a reader takes the value, run by the bench on
       all ten cases
     - all ten cases pass, counts in section Checks in the read cycles
   * - study partition
     - a copy of the partition RTL with each change behind a define of its
       own
     - with no define, synthesis gives the baseline's 595,144.973 um2 and
       30,118 cells exactly
   * - synthesis of each change
     - the flow's synthesis script on the study partition, flat and with
       every module kept, about 4 s a run
     - section Candidates
   * - side-by-side bench
     - a partition wrapper that runs the present partition and the study
       partition on the same inputs, drives the ports from the study
       partition and compares every port in the cycles that the top samples
       (``rb_*`` while ``rb_valid``, ``pk_rdata`` while ``pk_rvalid``, both
       valids and ``scan_out`` in every cycle), all ten cases, from the
       bench's zero start and from a random start (seed 11)
     - section Function
   * - tracker bench
     - one lane's pass-1 and pass-2 trackers beside the study trackers and
       their shared registers, 20,000 random frames (seed 5, 29 s)
     - section Trackers

Scan-ready area is each cell's LEF area with every flop at its scan twin,
as the area record counts it. The registers' estimate is 63.5 um2 a scan
flop. Synthesis of the whole partition moves by up to about 1,000 um2 (the
solver module by up to 2,250 um2) when an unrelated module changes, so each
change is also given as the change of the modules it touches, from the
synthesis that keeps every module. Layout, equivalence, power and sign-off
were not run on the study partition, and ``LANES`` = 4 was not built.

Checks in the read cycles
-------------------------

Counts are summed over the four partitions and the ten cases. A read is one
cycle in which a reader takes the value.

.. list-table::
   :header-rows: 1

   * - claim
     - reads
     - disagreements
   * - lane sample registers of lanes 1 and 2 equal lane 0's
     - 12,900,608
     - 0
   * - stored Q bit 15 equals bit 14, and stored I bit 15 equals bit 14 and
       any of bits 13 to 0, at every element end
     - 1,204,224
     - 0
   * - a tracker's ``sum_before_previous`` equals the M(t - 1) kept at the
       last candidate, at every confirmation and every pass-1 compare with a
       candidate pending
     - 665
     - 0
   * - the reported pass's best delay, M(t - 1) and M(t + 1) equal one
       register a lane (readout, despreader choice, rebuild check and plan,
       pair decision of a near user)
     - 34,961
     - 0
   * - a lane whose rebuild is active or starting is near
     - 4,650,774
     - 0
   * - the readout word formed one cycle later equals ``word``
     - 672
     - 0
   * - the rebuild's chip k - 1 and its set follow from chip k
     - 19,296
     - 0
   * - rebuild sums fit 15 bits at each output load (eight elements)
     - 1,921,280
     - 0
   * - rebuild ``term_i`` fits 13 bits
     - 250,792
     - 0
   * - ``rb_i`` and ``rb_q`` equal the sums of ``rb_element``, and
       ``rb_element`` is the registered cycle plus 1, while ``rb_valid``
     - 240,160
     - 0
   * - element tags equal ``cycle[8:5] - 1`` at their strobes
     - 1,204,224
     - 0
   * - despreader totals fit 33 bits and products 30 bits
     - 1,870
     - 0
   * - lane ``product_q``, ``accumulator_q`` and ``absolute_q`` fit one bit
       less
     - 40,943,616
     - 0
   * - tracker compare registers equal the compares redone at the update
     - 150,528
     - 0
   * - solver coefficient registers equal the frame copy at the products
     - 1,072
     - 0
   * - pass-1 candidate write after a candidate, previous bank equals the
       entry's low word
     - 496
     - 0
   * - pass-1 candidate write after no candidate, the same
     - 2,200
     - 2,064
   * - pass-1 symbol solve, previous bank equals a word of the entry
     - 328
     - 326
   * - despread of symbol 1, history equals the reported entry's low word
     - 928
     - 0
   * - despread of symbol 2 or later, history equals that word
     - 832
     - 832
   * - live thresholds and control equal the frame copy at tracker updates
     - 150,528
     - 24,338
   * - live gain and cross terms equal the frame copy at solver loads
     - 536
     - 48
   * - live page equals the frame copy at reference reads
     - 12,869,176
     - 1,532,141

Candidates
----------

Each change was synthesized alone. The flat figure is the flow's own
synthesis, and the unit figure sums the modules that the change touches
when every module is kept.

.. list-table::
   :header-rows: 1

   * - change
     - registers removed
     - estimate (um2)
     - flat synthesis (um2)
     - touched units (um2)
     - risk
   * - Trackers keep M(t - 1) at the candidate, and one best delay,
       M(t - 1) and M(t + 1) a lane (T)
     - 315
     - 20,003
     - -23,596
     - -22,619
     - medium
   * - Trackers keep M(t - 1) at the candidate, without the shared lane
       registers (T alone)
     - 144
     - 9,144
     - -11,799
     - -11,601
     - low
   * - Banks and history drop bit 15 of I and Q (S)
     - 144
     - 9,144
     - -9,478
     - -10,977
     - low
   * - Lane Q, despreader and rebuild widths (W)
     - 39
     - 2,477
     - -3,953
     - -3,952
     - low
   * - One lane sample register for the three lanes (L)
     - 48
     - 3,048
     - -2,143
     - -2,674
     - low
   * - Readout word formed in the output register's cycle (R)
     - 26
     - 1,651
     - -1,277
     - -1,889
     - low
   * - Element tags from the cycle count (E)
     - 18
     - 1,143
     - -1,056
     - -1,236
     - low
   * - Rebuild chip k - 1 from chip k (C)
     - 18
     - 1,143
     - +89
     - -1,112
     - low
   * - Recommended set (T, S, W, L, R, E, C)
     - 608
     - 38,608
     - -44,709
     - -45,952 (all units)
     -
   * - Magnitude register merged into the sum (M)
     - 67
     - 4,255
     - -3,625
     - -3,446
     - medium (timing)
   * - Tracker compare registers merged into the update (D)
     - 45
     - 2,858
     - -3,317
     - -4,413
     - high (timing)
   * - ``rb_*`` driven from the sums (O)
     - 35
     - 2,223
     - -1,700
     - -2,419
     - medium (ports)
   * - Solver coefficient registers read from the frame copy (K)
     - 48
     - 3,048
     - -2,391
     - -2,250
     - left to the solver rework

The peak entry's address and flags (7 registers) and the pass-1 history
flag (3) can also be derived, but synthesis gave no saving (+301 and +510
um2 flat, -470 and -221 um2 in their units), so they are not proposed.

Trackers
~~~~~~~~

A pending candidate is always confirmed or replaced at the next update,
and a pass runs from delay 0 to 447 with an update in every period, since
the top's pass flags cover all 448 delays once the frame is framed and a
core reset clears both levels. The last candidate is therefore always the
confirmed best, and M(t - 1) can be loaded at each candidate from
``sum_previous`` instead of from ``sum_before_previous`` at the
confirmation. That removes ``sum_before_previous`` (24 a tracker, 144 in
all). The pass-1 pair decision (``before_above``, compared in cycle 261 and
used in cycle 262) then reads the kept M(t - 1). The check found the two
equal at all 665 reads, and no pass ended with a candidate pending (168
frame captures).

The reported pass's best delay, M(t - 1) and M(t + 1) need only one
register a lane. Pass 2 skips every update from the period in which pass 1
marks the user near, and near stays set until the frame capture. Pass 1's
values are read only for a near user. The readout reports pass 1 only for
near users, the rebuild starts only at a near confirmation, the pass-1
despread needs near, and ``pair_minus`` and the pass-1 entry's high word
are read only by the rebuild and the symbol 0 solve. Pass 1 loads the lane
registers only when ``near_next`` is set and pass 2 only while it runs,
so pass 2's values stand until pass 1 marks the user near and pass 1's from
then on. Near is set at a pass-1 candidate, so the lane's M(t - 1) is
loaded in that same update, and the best delay and M(t + 1) at the
confirmation that always follows. Between the two no reader takes them,
because pass 2 skips and the pass-1 despread needs no pending candidate.
The change removes 144 more registers and the delay registers of one pass
(27), and the readout loses its pass multiplexer for these three values.
The tracker's best gate keeps the best sum and ``pair_minus``, and each
lane gets two gates of its own, one for M(t - 1) and one for the delay and
M(t + 1).

The bench has no user that pass 1 marks near after pass 2 has a best (26
near markings, none of them after a pass-2 best). The tracker bench covers
that case. It drives independent random sums into the two passes of one
lane, with half the frames biased so that pass 2 finds an early peak and
pass 1 a late near one, and compares every value in the cycle a reader
takes it.

.. list-table::
   :header-rows: 1

   * - read
     - reads
     - disagreements
   * - actions of both passes after each update
     - 17,920,000
     - 0
   * - pass-1 despread of the best delay
     - 3,269,459
     - 0
   * - pass-2 despread of the best delay
     - 12,489,065
     - 0
   * - rebuild of the best delay and pair
     - 1,638,327
     - 0
   * - readout of found, delay and the three sums
     - 20,000
     - 0
   * - best and best sum of both passes after each update
     - 16,020,464
     - 0
   * - pair decision at each near confirmation
     - 6,326
     - 0

Of 5,849 near markings, 4,725 came after pass 2 held a best. A faulty copy
in which pass 1 loads the lane registers without near gave 207,838 wrong
pass-2 despread reads and 352 wrong readouts in 2,000 frames, so the bench
sees such a fault.

Widths
~~~~~~

A tap's real part ``xI cI + xQ cQ`` lies in -32,752 to 32,768 and its
imaginary part ``xQ cI - xI cQ`` in -32,760 to 32,760, for 12-bit samples
and 4-bit chips. Over 32 taps and the shift by 6, a stored I lies in
-16,376 to 16,384 and a stored Q in -16,380 to 16,380. Q[15] is therefore
Q[14], and I[15] is I[14] and (I[13:0] != 0), since -16,384 never occurs
and 16,384 is the only positive value with I[14] set.
The current and previous banks and the history can keep 30 bits a value
and expand them after their four read multiplexers (bank reads of the
slots, despreader value and reference). The extremes were checked by
enumerating the taps' corner values in a short script. The bench's largest
stored magnitude is 4,252, so no case comes near the bounds, and the claim
rests on the arithmetic.

The same bounds give the other widths. Lane ``product_q`` fits 16 bits,
``accumulator_q`` 21 and ``absolute_q`` 20. A despreader product lies in
-268,304,400 to 2^28 and sixteen of them in -4,292,870,272 to 4,293,918,848,
so the product needs 30 bits and each total 33 instead of 36. A rebuild term
is at most 4,080 (I) and 4,096 (Q) in magnitude, so three lanes' sums fit
15 bits (16 with four lanes) and ``term_i`` 13. ``rb_i`` and ``rb_q`` keep
16 bits at the ports, bit 15 driven from bit 14. The I accumulator (up to
2^20), the magnitude (up to 2^20) and the sums of M (up to 2^23) are full.

Pipeline copies
~~~~~~~~~~~~~~~

The three lanes register the same ``sample`` on the same ``front_clk``, so
one lane register serves all lanes and the path keeps its five stages. The
readout's ``word`` is formed in cycle R + 2 for a request at R and loaded
into ``pk_rdata`` in R + 3. The tracker state and bits it reads change only
at updates and the frame capture, none of which falls in readout periods
16 to 27, so the word can be formed in R + 3 from a held lane and select (6
registers for 32). The element tags follow their strobes, which come 3, 4
and 5 cycles after an element's last tap in cycle 32k + 31, so each tag is
``cycle[8:5] - 1`` in its strobe's cycle. The rebuild plans chip k - 1 as
chip k less one and its set with the borrow, so both follow from chip k.

Options with timing or port risk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sum, the tracker state, the delay and the settings hold from the
compare cycle (261, 517) to the update (262, 518), so the compare registers
(D) can go. The compares then lie in front of the best gate's enable.
Synthesis' own path report moved the worst tracker register input from
+2.64 to +0.70 ns and the best gate's enable from +6.08 to +1.43 ns.

The sums of the rebuild hold from the term window (334 to 358) to the next
one, and ``rb_element`` is the registered cycle plus 1 while ``rb_valid`` is
set, so the ports can be driven from the sums (O). The ports then change in
cycles that the top does not sample, and their slack in synthesis fell from
+3.78 to +2.15 ns.

The magnitude register (M) can be merged into the sum, which then loads at
``magnitude_done`` and is complete one cycle before the compare. Synthesis
put the merged path at -0.81 ns, the same as the present absolute to
magnitude path, but the path now holds the compare, the adder and the sum.

The solver's coefficient registers (K) hold the frame copy's value through
both product stages and could read it directly, but they feed the
multipliers and belong to the solver rework.

Registers that stay
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - why they stay
   * - previous bank (768)
     - The entry's low word holds the previous delay's value when that
       delay was itself the lane's pending candidate (all 496 such candidate
       writes). In the other 2,200 it held it only where the values happened
       to be equal (136), and it held the solve's ``tau_j`` value in 2 of
       328. The value is not derivable without the samples. Lane 3's
       unused peak words (1,024 bits) cannot hold it either, because the
       new delay's values must be written before pass 2 overwrites element
       e in cycle 290 + 32e, and in the present slot map every port cycle
       that is free whatever the actions (266 + 8e and 271 + 8e) is needed
       to read the old values before their slots. Keeping both delays would
       need 1,536 bits.
   * - configuration frame copy (258)
     - A write may be taken in any cycle, and every field is read across the
       whole frame (thresholds and control until pass 2 ends in frame n + 1
       period 15, the page at every reference read, gain and cross terms at
       every solve). The bench already has the live value different from
       the copy at 24,338 tracker updates, 48 solver loads and 1,532,141
       reference reads. There is no other copy of the live settings, since
       the top's decoder keeps none.
   * - history (768)
     - For symbol 1 the reported entry's low word holds the same value (928
       of 928 reads), but for symbol 2 and later no other register or memory
       does (832 of 832 differ). The history could move into lane 3's unused
       peak words with ``LANES`` = 3, with its own port cycles and the pass-2
       despread moved to cycles 516 to 563. That would be a new design of the
       despreader, not a removal, and it was not built.
   * - configuration input registers (23)
     - Loading the live registers from the pins would need the capture one
       cycle earlier. The function allows it, but the inputs come from one
       shared register of the top over the whole band, and the partition
       ports table gives the two-cycle write.
   * - lane chip registers (24)
     - They hold ``chip_word`` one cycle later, not in the same cycle. Removing
       them needs the pass reads one cycle later and puts the wire from the
       reference memory's capture register into the multiplier's cycle.
   * - peak operand registers (64), ``pk_rdata`` (32), despreader operands
       (32)
     - The solver reads its operands for two cycles while the slot register
       moves on. ``read_data`` changes with each readout request. The
       history is overwritten in the cycle of the last despread step, and
       without the value register the bank's 24-way multiplexer would stand
       in front of the despreader's 16 x 16 multiplier.
   * - rebuild chips (48)
     - Chip k - 1 of sample m was chip k of sample m - 1, but a chip write
       between the two reads must be seen by the later one.

Function
--------

.. list-table:: Side-by-side bench, sums over four partitions and ten cases
   :header-rows: 1

   * - study partition
     - start
     - bench
     - ``rb_*`` reads unequal
     - ``pk_rdata`` reads unequal
     - valids, ``scan_out`` unequal
     - unsampled cycles that differ
   * - recommended set
     - zero
     - 10 of 10 pass
     - 0 of 240,160
     - 0 of 2,016
     - 0
     - 0
   * - every change, K and the two derived ones included
     - zero
     - 10 of 10 pass
     - 0 of 240,160
     - 0 of 2,016
     - 0
     - 15,598,757
   * - recommended set
     - random
     - 10 of 10 pass
     - 0 of 240,160
     - 632 of 2,016
     - 0
     - 0
   * - present partition twice
     - random
     - 10 of 10 pass
     - 0 of 240,160
     - 632 of 2,016
     - 0
     - 0

From a random start the 632 words differ between two copies of the present
partition as much as between the present and the study partition. They are
entry words of users that were never found, which the peak memory holds at
random and which the top replaces by zeros. The unsampled differences of
the full set come from change O. The tracker change alone without the lane
registers also passed all ten cases with no difference in any cycle.

Combined
--------

.. list-table:: Recommended set by unit, every module kept, scan-ready um2
   :header-rows: 1

   * - unit
     - present
     - registers
     - study
     - registers
   * - trackers
     - 86,057
     - 912
     - 50,794
     - 426
   * - partition top level (shared lane registers, lane sample)
     - 1,887
     - 0
     - 18,247
     - 195
   * - candidate banks
     - 121,679
     - 1,536
     - 114,699
     - 1,440
   * - lanes
     - 72,326
     - 519
     - 66,857
     - 438
   * - despreader and history
     - 93,801
     - 993
     - 88,967
     - 934
   * - readout
     - 10,788
     - 75
     - 7,187
     - 49
   * - rebuild
     - 51,934
     - 434
     - 49,217
     - 397
   * - schedule
     - 10,602
     - 141
     - 9,197
     - 123
   * - other units
     - 153,736
     - 1,075
     - 151,691
     - 1,075
   * - total
     - 602,809
     - 5,685
     - 556,858
     - 5,077

.. list-table:: Flat synthesis of the sets
   :header-rows: 1

   * - set
     - registers
     - scan-ready (um2)
     - change (um2)
   * - present
     - 5,685
     - 595,145
     -
   * - recommended (T, S, W, L, R, E, C)
     - 5,077
     - 550,436
     - -44,709
   * - with D and O
     - 4,999
     - 542,032
     - -53,113
   * - with D, O and M
     - 4,935
     - 539,813
     - -55,332
   * - every change, K and the two derived ones included
     - 4,877
     - 534,735
     - -60,410

The recommended set alone passes the 39,705 um2 that the smaller top die
needs, with about 5,000 um2 to spare for synthesis' spread. The solver
rework comes on top. The worst path of synthesis' own report went from
-1.06 ns (solver) to -0.90 ns (despreader product, whose logic did not
change), and its estimate of the layout keeps the latest path in the solver
with 0.19 ns to spare against 0.10 ns. Among the groups with little
slack, only the magnitude sum moved by more than the run-to-run spread of
about 0.6 ns, from -0.07 to -0.88 ns, because ``sum_first`` now decodes the
cycle count. Keeping ``sum_element`` as a register (3 flops) is the way
back if layout finds that path short, which was not tried.

The frozen outline would not hold the smaller partition. At the placed
utilization of 51.0% of the 1,404,366 um2 core that the specification gives
(section Floorplan), some 45,000 to 48,000 um2 less placed cell area gives
about 47.7%, below the floorplan check's band of 50% to 55%. The cut therefore comes with the smaller
outline of the area record (1169.28 x 1171.80 um die).

Ranking
-------

.. list-table::
   :header-rows: 1

   * - rank
     - change
     - saving (um2, flat)
     - what moves
   * - 1
     - S, stored bit 15
     - 9,478
     - nothing but the widths, proved by the value ranges
   * - 2
     - T, trackers
     - 23,596
     - tracker ports and the proofs that compare them in every cycle
   * - 3
     - W, other widths
     - 3,953
     - the rebuild sum width follows ``LANES``
   * - 4
     - L, lane sample
     - 2,143
     - one register drives the three lanes' multipliers
   * - 5
     - R, readout word
     - 1,277
     - nothing outside the readout
   * - 6
     - E, element tags
     - 1,056
     - the magnitude sum path in synthesis
   * - 7
     - C, rebuild chip k - 1
     - 89 more (1,112 less in the rebuild)
     - nothing outside the rebuild
   * - 8
     - M, magnitude register
     - 3,625
     - the lane's compare and adders in one cycle
   * - 9
     - O, ``rb_*`` from the sums
     - 1,700
     - combinational ports, which change between samples
   * - 10
     - D, compare registers
     - 3,317
     - the trackers' compares ahead of a clock gate's enable

T is the largest saving and rests on three properties of the schedule, not
on the tracker alone. A later top that stops a pass before delay 447, or a
pass-2 tracker that keeps updating after pass 1 marks the user near, would
break it. T alone without the shared lane registers (144 registers, 11,799
um2) needs only the first property. The bench lacks the case that the
tracker bench adds, so a case from the model with a pass-2 best before a
near marking should come with the change.

What a change needs
-------------------

The RTL is frozen, so each change needs this record as its reason. The
files are ``laurel_corr_tracker.sv``, ``laurel_corr.sv``, ``laurel_corr_readout.sv``
and ``laurel_corr_despreader.sv`` (T), ``laurel_corr_banks.sv`` and
``laurel_corr_despreader.sv`` (S), ``laurel_corr_lane.sv``,
``laurel_corr_despreader.sv`` and ``laurel_corr_rebuild.sv`` (W),
``laurel_corr_lane.sv`` and ``laurel_corr.sv`` (L), ``laurel_corr_readout.sv``
(R), ``laurel_corr_schedule.sv`` (E) and ``laurel_corr_rebuild.sv`` (C). The
specification changes in sections Peak tracker (the RTL note), Partition
schedule (candidate banks), Size, Clock gating (two gates a lane more,
``u_schedule.u_tag_gate`` gone) and Spare cells (the trackers' clusters
follow their registers). The proofs ``tracker_update``, ``tracker_limit``
and ``tracker_previous`` and ``make case-mutants`` name the tracker's ports
and registers and must follow T, as the checks guide describes them
(section Survivors in the enable logic of release 1.3).

Not checked
-----------

Layout, the clock tree, hold, power, equivalence and sign-off were not run
on the study partition. The timing figures are synthesis' own estimate,
whose untouched groups move by up to 0.6 ns between runs. The width bounds
were not reached by any case. ``LANES`` = 4 was not built or simulated.
