Amplitude solver with fewer multipliers
=======================================

The amplitude solver is the largest unit of the partition. It forms the 12
products of an element's solve with six 16 x 16 multipliers in two cycles,
so the pass-1 slots take every second cycle. This record sizes the solver
with three, two and four multipliers, chooses one, and gives the schedule
that fits it.

Size before the change
----------------------

Both figures were made on commit f3be150 with the flow's synthesis at the
slow corner. The flat figure is ``make corr-synth BUILD_ROOT=build/before``.
The unit figures come from the same synthesis with every module kept
(``SYNTH_KEEP_HIERARCHY=1 make corr-synth BUILD_ROOT=build/before_units``),
with cells and area summed by unit from that netlist and the Liberty areas.
Synthesis maps plain flip-flops (49.0 um2), while layout swaps each for a
scan flip-flop (63.5 um2), so the scan-ready cell area is the synthesized
cell area plus 14.5 um2 a register.

.. list-table:: Partition before the change, synthesized
   :header-rows: 1

   * - figure
     - value
   * - cells, flat
     - 30,120 (5,685 registers)
   * - area with the two memories, flat
     - 612,415 um2
   * - cell area without the memories
     - 512,437 um2
   * - scan-ready cell area
     - 594,870 um2
   * - solver, every module kept
     - 7,766 cells, 85,662 um2, 301 registers

Estimate
--------

Two parts were synthesized alone with the same script and constraints to
price the estimate. A 16 x 16 signed product between registers takes 1,003
cells and 12,332 um2 (9,196 um2 without its 64 registers) and meets the
period with 0.03 ns to spare. A three-input 34-bit sum with rounding and
saturation to 8 bits takes 3,200 um2 without its registers. The product
therefore fills the cycle, and no multiplexer can stand between its operand
registers and its inputs.

With three multipliers (one for each of G, HI and HQ) an element takes four
cycles, one for each of a0I, a0Q, a1I and a1Q. The operand register turns
between cycles (real and imaginary halves swapped, or the two words
swapped), so every multiplier reads a flip-flop directly.

.. list-table:: Estimated change of the scan-ready cell area
   :header-rows: 1

   * - item
     - three multipliers
     - two multipliers
     - four multipliers
   * - multipliers removed
     - -27,600
     - -36,800
     - -18,400
   * - product registers removed
     - -6,100 (96)
     - -8,100 (128)
     - -4,100 (64)
   * - sums removed
     - -3,200
     - -3,200
     - 0
   * - swap multiplexers at the multipliers removed
     - -700
     - -700
     - -700
   * - operand turns, four-way load of 64 flip-flops
     - +800
     - +1,400 (coefficients turn too)
     - +800
   * - partial sums held across cycles
     - 0
     - +4,200 (66 flip-flops)
     - +4,300 (68 flip-flops)
   * - stage tags, stages and control
     - -400
     - -200
     - -200
   * - schedule and peak memory control
     - +300
     - +500
     - +300
   * - total
     - -36,900 (6.2%)
     - -42,900 (7.2%)
     - -18,000 (3.0%)

The percentages are of the 594,870 um2 scan-ready cell area. Four
multipliers do not divide the 12 products of an element into whole
components, so two partial sums must be held, and they save half as much.

Two multipliers take six cycles an element. With the two-bit lane field's
fixed slot map the pass-1 window would span 32 x 6 = 192 cycles and run
into the readout window at cycle 430, and it fits only if the slots of lane
code 3 are dropped, which ties the slot cycles to ``LANES``. Each multiplier
would also need its coefficient to turn, and the held partial sums add a
third adder input on the path after the products. The extra 1% is not worth
the map that depends on ``LANES``. Three multipliers are chosen.

Schedule with four cycles a slot
--------------------------------

The symbol 0 solves can no longer have a window of their own. Their 24
solves at four cycles each take 96 cycles, and after the pass-1 slots end
(cycle 397 with lane code 3) they would run to about cycle 500, past the
start of the readout window at 430. A lane, however, never has a symbol
j >= 1 solve in the period in which its rebuild starts, because the start
moves ``best_t`` to d - 1 or d and the solve test then finds no symbol
delay. So the symbol 0 solve of a lane and element moves into that lane's
pass-1 slot, which serves either kind.

At a confirmation with the pair +1 and at a candidate closed at delay 447,
the two stored values are the previous and the current bank, as for a
symbol j >= 1 solve. Only a confirmation with the pair -1 needs s(y(t - 1)),
which is held only in the high word of the pass-1 entry. That word is read
four cycles before the slot, and the slot loads it from the memory's capture
register.

Slot map
--------

The slots stay element-major with a quarter of each element's group for
every code of the two-bit lane field, so lane code 3 keeps idle slots and
the map does not depend on ``LANES``. The first symbol 0 read must follow
the pass-1 update, whose actions are registered for cycle 263, so the first
slot is at 263 + 4 = 267.

.. list-table:: Peak memory map of a period, before and after
   :header-rows: 1

   * - work
     - before (f3be150)
     - after
   * - pass-1 slot of lane l, element e
     - 264 + 8e + 2l
     - 267 + 16e + 4l
   * - candidate or confirmation write
     - slot + 1
     - slot + 1
   * - symbol j >= 1 solve write
     - slot + 4
     - slot + 6
   * - symbol 0 read of the pass-1 entry
     - 364 + 16l + 2e
     - slot - 4, for a confirmation with the pair -1 only
   * - symbol 0 solve write
     - read + 7
     - slot + 6
   * - amplitude reads
     - 332 to 355
     - 398 to 421
   * - rebuild sums complete
     - 358
     - 424
   * - readout reads
     - 430 to 445
     - 430 to 445
   * - pass-2 slots, entry write one cycle later
     - 520 + 8e + 2l
     - 520 + 8e + 2l

Element e of every lane is read from the banks by cycle 279 + 16e with
lane code 3 (275 + 16e with three lanes), and pass 2 loads it in cycle
290 + 32e, so element 0 keeps 11 cycles in hand and each later element 16
more. With slots at 267 + 4k, entry writes fall on 268 + 4k, solve writes
on 273 + 4k and symbol 0 reads on 263 + 4k, three different cycles modulo
4. The last solve write is at 393 (397 with four lanes), so the amplitude
reads start at 398 and end at 421 (429 with four lanes), before the readout
window. No partition port changes its timing. The rebuild sums leave at
cycles 518 to 527 as before, and the readout response is unchanged.

Results
-------

The RTL of commit 0906ef9 was synthesized in the same two ways as the base,
into ``build/final`` and ``build/final_units``.

.. list-table:: Partition after the change, synthesized
   :header-rows: 1

   * - figure
     - before (f3be150)
     - after (0906ef9)
     - change
   * - cells, flat
     - 30,120
     - 26,764
     - -3,356
   * - registers
     - 5,685
     - 5,577
     - -108
   * - area with the two memories, flat
     - 612,415 um2
     - 576,736 um2
     - -35,679 um2
   * - scan-ready cell area
     - 594,870 um2
     - 557,624 um2
     - -37,246 um2 (-6.26%)
   * - solver, every module kept
     - 7,766 cells, 85,662 um2
     - 3,957 cells, 45,505 um2
     - -40,157 um2
   * - solver registers
     - 301
     - 196
     - -105
   * - peak memory control with its macro, every module kept
     - 656 cells, 61,920 um2
     - 707 cells, 62,435 um2
     - +515 um2
   * - slack at 8.68 ns by synthesis's estimate of the layout
     - +0.10 ns, solver operand swap to product
     - +0.26 ns, lane magnitude
     - +0.16 ns
   * - worst slack of the netlist as written (``synth_wns.rpt``)
     - -1.06 ns, solver operand swap to product
     - -0.84 ns, lane magnitude; -0.80 ns solver product
     - +0.22 ns

The measured saving of 37,246 um2 lies 1% above the estimate of 36,900 um2.
With every module kept the partition falls by 37,369 um2, the solver by
40,157 um2, while units that the change did not touch moved by up to
+968 um2 (the despreader) as synthesis sized other paths. The netlist as
written leaves buffering to layout, so its worst slack is negative before
and after. The worst path of the solver is now 0.26 ns shorter than the
operand swap path it had, and the lane's magnitude path, whose RTL did not
change, is the partition's worst.

Layout
------

The flow took the new RTL to a routed partition (``make corr-route`` and
``make corr-gds`` at f8eb044) and the base the same way in an export of
f3be150. The base's layout gives the same cell count and area as the
partition's line of ``runs/signoff.csv``.

.. list-table:: Routed partition, flow figures (``reports/10_eco_figures.rpt``)
   :header-rows: 1

   * - figure
     - before (f3be150)
     - after (f8eb044)
   * - placed cells
     - 35,228
     - 31,483
   * - cell area
     - 652,827 um2
     - 610,738 um2 (-42,089, -6.45%)
   * - setup slack, slow corner
     - +1.285 ns
     - +1.355 ns
   * - hold slack, fast corner
     - +0.053 ns
     - +0.067 ns
   * - setup slack after detailed placement, slow corner (``make
       corr-timing``)
     - +0.860 ns
     - +0.973 ns
   * - router and antenna violations
     - 0 and 0
     - 0 and 0

Sign-off's checks ran on the new layout with their own output folders. Its
timing at 8.68 ns gives +1.431 ns of setup and +0.063 ns of hold slack
(``--only slack,electrical``, PASS), against +1.351 ns and +0.056 ns in
``runs/signoff.csv``. Its workload power is 8.887 mW (``--only power``,
PASS) against 9.416 mW, and the netlist matches the synthesized netlist and
the RTL (``--only size,equiv,rtl,structure``, PASS, with 258 of 17,232
compare points of the lane products resting on random cycles, as sign-off
notes).

Checks run
----------

.. list-table::
   :header-rows: 1

   * - check
     - command, at f8eb044 (the RTL of 0906ef9)
     - result
   * - locked bench, all ten cases
     - ``make sims`` with ``SIM_TESTS`` in four groups of the ten cases
     - 10 of 10 PASS
   * - sign-off's bench checks of the partition
     - ``signoff run signoff/laurel_corr.toml -j 4 --only
       lock,design,bench,coverage --out build/signoff_corr_bench``
     - PASS; lines 100% (551 of 551), branches 97.5% (230 of 236, all six
       missed ones lane code 3 limits)
   * - schedule proof
     - ``make schedule-proof``
     - PASS in 166 s (abc pdr)
   * - schedule proof on the three faulty schedules
     - ``make schedule-proof-bad``
     - FAIL as required: ``collision`` at ``port_once`` (116 s),
       ``late_bank`` at ``bank_before_pass2`` (101 s), ``early_read`` at
       ``capture_held`` (57 s)
   * - bench on the five twins
     - ``make peak-assertions-bad``
     - each ``workload`` run stops at its assertion: ``one_access``,
       ``bank_in_time``, ``symbol_held``, ``slot_held``, ``lone_solve``
   * - proofs whose harnesses instantiate the schedule
     - ``make mutant-proofs mutant-proofs-bad mutant-weaknesses``
     - all as before (six PASS, six FAIL as required, two bounded FAIL and
       one clean PASS)
   * - sign-off's mutant check of the partition
     - ``signoff run signoff/laurel_corr.toml -j 4 --only mutants --out
       build/signoff_corr_mutants``
     - PASS in 614 s, three survivors, one of them new (below)
   * - clock gates and enable multiplexers of the flat netlist
     - ``flow/gate_enables.py build/final/corr/synth.v``, and the same on
       ``build/before/corr/synth.v``
     - PASS, no gate enable reads a flop of its own gate; 68 gates before
       and after; 538 flip-flops keep an enable multiplexer against 526,
       the 12 of the solver's load and write tags
   * - gating comparison with the ungated base
     - ``make gating-compare COMPARE_CASES=replies``
     - FAIL, as the moved map must: all nine runs first differ at
       ``u_corr0.u_peak.u_ram.enable``, edge 19,485 or 25,489

Two one-off comparisons ran the locked bench on the base RTL and the new RTL
with a monitor bound into each partition, built from scratch files outside
the repository. In all ten cases and all four partitions, a digest of the
64 peak memory words taken at cycles 429 and 599 of every period, and a
digest of every partition output port chained over every core edge, were
the same for both. The peak memory digest covers the amplitude sets that
the new solver writes. Over the ten cases the partitions make 208 symbol 0
element solves (120 from the banks at a pair +1, 64 with the memory's high
word at a pair -1, 24 at a candidate closed at delay 447) and 328 symbol
j >= 1 element solves, as a counter bound the same way showed.

Two of the three survivors were known (``update`` of a pass-1 tracker stuck
at 1, which ``tracker_update`` answers, and ``output_offset[6]`` inverted).
The new one, ``confirm_write`` of lane 1's pass-1 tracker stuck at 1, writes
the current value into the high word of that lane's pass-1 entry at every
slot that is not a solve slot. The only reader of that word, the symbol 0
read at a confirmation with the pair -1, now comes four cycles before the
slot's write, and the readout reads the low word, so no port can show it.
The mutant check runs without the RTL's assertions. With them, the bench's
``lone_solve`` stops the five cases in which lane 1 makes a symbol j >= 1
solve. Built without assertions, the mutant gave the same partition outputs
at every edge in those five cases, and the other five cases gave them with
assertions in. The checks guide lists it among the partition's survivors.

Not run
-------

Sign-off was not run whole. Its DRC and LVS decks, gate-level simulation,
clock, constraint and layout checks, the partition's views and the top were
not run on the new layout, and the scan chain lengths were not read. ``make gating-compare`` checks the
peak memory's pins against the ungated base of release 1.3 in every cycle,
which no longer holds now that the map has moved, and it was left as it is.
The frozen checksums of the base of release 1.4 (``make base-check``)
describe layouts of the previous RTL, and a layout of this RTL will not
match them. Sign-off's record check compares a whole run with
``runs/signoff.csv``, which holds 30,118 synthesized cells and 652,827 um2
of placed cell area for the partition, so the next whole sign-off of this
RTL will fail it until that run's figures are written there. The partition's ports are unchanged in every cycle by the
comparison above.

Further recovery
----------------

The new map makes a larger recovery possible, which was estimated but not
made. The previous bank (768 flip-flops) holds s(y(d - 1)) of every lane and
element, and the pass-1 slots are its only readers. The high word of the
pass-1 entry is read only by the symbol 0 solve in the period of a
confirmation, and the readout reads only the low word. If every pass-1 slot
wrote s(y(d)) into the high word (at slot + 1, a cycle the map already
reserves) and read the entry four cycles before the slot (also reserved),
the value of delay d - 1 would be in the memory at every slot:

* in the low word while a candidate is pending, because the candidate of
  delay d - 1 wrote it there;
* in the high word otherwise, including after a confirmation with the pair
  -1, since its symbol 0 read comes before the slot's write;
* zero at delay 0, as the frame start's clear gives today.

The previous bank, its eight gates, its clear at frame start and its
24-way read multiplexer would go. From the banks unit (99,402 um2 with 1,536
registers) the previous bank's share is about 46,000 um2 synthesized, or
57,000 um2 scan-ready, against about 1,200 um2 for the word select, the
zero at delay 0 and the control. That is about 56,000 um2 (9.4% of the
partition before this change) for 48 more peak memory accesses in each
pass-1 period. The capture register would then hold a read for four cycles
at every slot, which the schedule proof already covers.

The telemetry history (768 flip-flops) equals the low word of the reported
pass's entry until the first despread step. For a user that is not near it
could live in the high word of the pass-2 entry, which is never written
today, but a near user's history would need the pass-1 high word that the
change above takes. Its pass-2 reads also fall at element ends 290 + 32e,
inside the busy part of the map (267 to 445), so the despreader would need a
window of its own in cycles 446 to 519. It was not estimated further.
