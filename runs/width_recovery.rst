Register widths of the partition
================================

The candidate banks and the despreader history now keep 30 bits of each
stored value instead of 32, and lane Q, the despreader product and totals
and the rebuild sums are one to three bits narrower. These are changes S
and W of the run record Registers of the partition held twice or not needed
(sections Candidates and Widths), which is the reason for the RTL change.
They remove 183 registers and 16,574 um2 of scan-ready cell area in the
flow's synthesis. The ranges and the widths are given in the specification
(section Value ranges and register widths).

Cause and fix
-------------

A stored I lies in -16,376 to 16,384 and a stored Q in -16,380 to 16,380,
so bit 15 of Q copies bit 14 and bit 15 of I is bit 14 and (bits 13 to 0
not all zero). The bound +16,384 does not fit a signed 15-bit value, which
is why I takes its bit 15 from that rule and not from bit 14 alone. The
banks keep bits 30 to 16 and 14 to 0 of the lane's word and form bit 15 of
both parts after their two read multiplexers, and the despreader does the
same after its value and reference multiplexers, as the study partition did.
The solver, the slots and the despreader therefore read the same 16-bit
values as before. The lane keeps ``product_q`` in 16 bits,
``accumulator_q`` in 21 and ``absolute_q`` in 20, the despreader its product
in 30 and each total in 33, and the rebuild ``term_i`` in 13 and its sums
and output registers in 15 (16 with ``LANES`` = 4). ``rb_i`` and ``rb_q``
keep 16 bits at the ports, bit 15 driven from bit 14. Every clock gate, the
schedule and the scan connections are unchanged.

The study was made on commit cf2fb4d, before the three-multiplier solver.
Between cf2fb4d and this branch's base (0fcc484) only the partition's top
level, the peak memory, the schedule and the solver changed
(``git diff --stat cf2fb4d 0fcc484 -- rtl/``), and the lanes, banks,
despreader and rebuild are the same files. The stored ranges depend only on
the lanes. The solver reads the banks through the expanded 16-bit words,
and the rebuild's ranges hold for any 8-bit amplitude, so they do not
depend on what the solver writes. The bounds were derived again with
``make width-bounds`` on the new RTL and give the study's figures.

.. code-block:: text

   stored I                           -16,376 to          16,384   15 kept bits  fits
   stored Q                           -16,380 to          16,380   15 kept bits  fits
   despreader product            -268,304,400 to     268,435,456        30 bits  fits
   despreader total            -4,292,870,272 to   4,293,918,848        33 bits  fits
   rebuild sums of 3 lanes            -12,240 to          12,288        15 bits  fits
   width bounds: PASS, 10 ranges fit the widths of rtl/corr

Runs
----

The RTL change is commit ed8f77f, and the checks are commit a82975d. The
base figures come from ``make corr-synth`` in an export of commit 0fcc484
(``git archive``) under ``build/base_src``, the others from the worktree.
Every run used at most four threads.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - locked bench, ten cases
     - ``make sims SIM_JOBS=4 SIM_TESTS="absent_users both_resets config
       core_reset counts frames replies sets trackers workload"``
     - 0 of 10 runs failed, 141.5 s
   * - respin comparison
     - ``make respin-compare``
     - 10 runs agree, 0 differ, 99 s
   * - gating comparison
     - ``make gating-compare``
     - 18 runs agree, 0 differ, 183 s
   * - bounds
     - ``make width-bounds``
     - 10 ranges fit
   * - bounds on one-bit twins
     - ``make width-bounds-bad``
     - each of 8 twins fails on its own register alone
   * - assertions on twins
     - ``make width-assertions-bad``
     - each of 8 twins stops at its own assertion
   * - synthesis
     - ``make corr-synth``
     - below

Size
----

Scan-ready cell area is the cell area without the two memories (99,977.632
um2) plus 14.515 um2 a register.

.. list-table:: Partition, flat synthesis
   :header-rows: 1

   * - figure
     - before (0fcc484)
     - after (ed8f77f)
     - change
   * - cells
     - 26,764
     - 26,134
     - -630
   * - registers
     - 5,577
     - 5,394
     - -183
   * - area with the two memories
     - 576,735.611 um2
     - 562,818.029 um2
     - -13,917.582 um2
   * - cell area without the memories
     - 476,757.979 um2
     - 462,840.397 um2
     - -13,917.582 um2
   * - scan-ready cell area
     - 557,708.134 um2
     - 541,134.307 um2
     - -16,573.827 um2 (-2.97%)

The 183 registers are those of the RTL: 96 in the banks and 48 in the
history (S), and 9 in the lanes, 11 in the despreader and 19 in the rebuild
(W). The study gave -9,478 and -3,953 um2 for S and W alone, -13,431 um2
together, and the measured saving is about 3,100 um2 larger. Synthesis of
the whole partition moves by up to about 1,000 um2 when an unrelated module
changes (2,250 um2 in the solver), and no synthesis that keeps every module
was run to place the difference.

Synthesis' estimate of the layout meets the clock with 0.15 ns to spare
after the change, against 0.26 ns before. Its own path report moves the
worst path from the lane magnitude (-0.84 ns, ``absolute_i`` to
``magnitude``) to the despreader's multiplier (-0.98 ns, ``reference`` to
``product[28]``). The expansion of bit 15 lies in front of the operand
registers, so that path holds the narrower multiplier alone, and the
move is within the spread that the study saw in untouched groups.

Bench and bounds
----------------

No bench case comes near the bounds. A scratch copy of the RTL that
recorded the largest magnitude at each narrowed register (not committed)
gave these over all ten cases.

.. list-table::
   :header-rows: 1

   * - register
     - largest magnitude
     - case
     - bound
   * - stored I or Q
     - 4,252
     - ``core_reset``
     - 16,384
   * - lane ``product_q``
     - 9,463
     - ``core_reset``
     - 32,760
   * - lane ``accumulator_q``, any partial sum
     - 267,330
     - ``core_reset``
     - 1,048,320
   * - despreader product
     - 1,697,760
     - ``workload``
     - 268,435,456
   * - despreader total, any partial sum
     - 13,702,965
     - ``core_reset``
     - 4,293,918,848
   * - rebuild ``term_i``
     - 538
     - ``replies``
     - 4,080
   * - rebuild sum, any partial sum
     - 896
     - ``both_resets``
     - 12,288

Twins one bit narrower than the RTL (lane ``product_q`` of 15 bits,
``term_i`` of 12, rebuild sums of 14, despreader product of 29 and totals
of 32) each passed all ten cases with no assertion failing. The bench
therefore cannot see a width that is one bit short, and the check that
does is ``make width-bounds``. The assertions stop the bench only on the
twins of ``make width-assertions-bad``, which narrow further (checks
guide, Register widths).

Not checked
-----------

Layout, the clock tree, equivalence, power and sign-off were not run on the
narrowed partition, and the floorplan was not revisited. No synthesis with
every module kept was run, so the unit table of the specification's
section Size still gives the figures of its named runs. ``LANES`` = 4,
whose rebuild sums keep 16 bits, was not built or simulated. The bench ran
from its zero start only, and the bounds of the stored values were not
reached by any case, so they rest on the enumeration.
