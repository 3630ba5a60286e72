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
