Power recovery of release 1.3
=============================

Release 1.2 drew 56.50 mW on the workload at the typical corner, and the
base of release 1.3 (release 1.2's function from the RTL, run record Base of
release 1.3) 56.37 mW. The breakdown of the base put 43% of the partition's
power and 50% of the top's own power into the clock network, much of it in
registers that ran on the free clock but rarely changed, and 23% of the
partition's power into reads of the reference memory. The changes below were
made at both levels side by side, each measured by sign-off's power check on
a routed layout of its own (``signoff run --only power``), and combined on
one build.

Partition
---------

.. list-table:: Partition workload power by step, mW
   :header-rows: 1

   * - step
     - power
     - what changed
   * - base
     - 11.174
     -
   * - seven gates
     - 9.532
     - solver stages and write data, interface fields, tracker compare and
       action registers, despreader state, lane tags, rebuild state, peak
       entry: 263 registers off the free clock
   * - sample, capture and slot gates, lane magnitude input held at zero
     - 9.203
     - the sample and chip capture registers behind gates, a registered
       slot index, magnitude inputs still between element ends
   * - sample and capture back on the free clock
     - 9.286
     - trial, reverted: the free tree grew by 0.17 mW, more than the two
       gated trees cost
   * - reference reads of a pass that is off skipped
     - 8.579
     - the reference memory fell from 2.564 to 2.199 mW

The last step is not clock gating, but a chip select asserted only when the
read data is used, which the plan lists among the expected changes. It rests
on the partition port rule that the pass flags change only with ``bc_cycle``
= 0.

Top
---

.. list-table:: Top's own workload power by step, mW
   :header-rows: 1

   * - step
     - power
     - what changed
   * - base
     - 11.679
     -
   * - first gates, buffer write bits held high between accesses
     - 8.763
     - rejected: the power figure fell by 0.25 mW in the buffer SRAMs only
       because the timer treats the macro's write and read enables as
       independent in its ``when`` conditions, while the kit's tables give a
       clock edge with the write bit high 0.54 pJ against 0.32 pJ low
   * - write bits low between accesses
     - 9.039
     -
   * - inputs of three gated groups held still
     - 8.798
     - reference queue chip fields, report data, slice address
   * - two gates fixed so that no enable reads its own group
     - 8.978
     - ``flow/gate_enables.py`` failed the schedule's period gate and the
       reference queue's pointer gate on the netlist
   * - combined build (this record's figures)
     - 8.957
     -

Layouts of the same RTL differed by 0.1 to 0.2 mW, mostly in clock tree
buffers, so a step smaller than that was not taken as a saving.

Layout trials
-------------

Two changes to the clock tree were tried on the combined partition and not
kept, because their layouts did not show a saving beyond that spread.

.. list-table:: Partition clock tree trials
   :header-rows: 1

   * - trial
     - power
     - clock power
     - setup slack after the tree
   * - combined build, tree as before
     - 8.579 mW
     - 1.709 mW
     - 1.094 ns
   * - every clock gate moved to the centre of its registers before the tree
     - 8.651 mW
     - 1.780 mW
     - not read
   * - root of ``sg13g2_buf_8`` and no ``sg13g2_buf_16`` in the tree
     - 8.536 mW
     - 1.665 mW
     - 0.961 ns

Moving the gates lengthened their enable nets and the root tree more than it
shortened the gated leaves. The smaller buffers saved 0.04 mW, inside the
spread between layouts, for 0.13 ns of setup slack. Before these trials, a
leaf driver of ``sg13g2_buf_4`` on the base partition raised the clock power
from 2.12 to 2.36 mW, because the tree keeps its slew aim of 83.6 ps at the
registers and then needs 1,303 buffers instead of 1,095.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - combined build
   * - partition power (sign-off, ``u_corr0``)
     - 11.174 mW
     - 8.579 mW
   * - top's own power
     - 11.679 mW
     - 8.957 mW
   * - top's power figure
     - 56.374 mW
     - 43.273 mW
   * - partition registers on the free clock
     - 397
     - 86
   * - top registers on the free clock
     - 629
     - 109
   * - clock gates, partition and top
     - 58, 51
     - 68, 73
   * - setup slack at the slow corner, partition and top
     - +1.108, +0.192 ns
     - +1.177 ns, see the release record
   * - hold slack at the fast corner, partition
     - +0.078 ns
     - +0.057 ns

The reference memory still draws 2.2 mW a partition, because each pass reads
the same 32 words eight times a period. Holding them in registers would save
about 2 mW a partition but needs about 768 flip-flops a pass, 52,000 um2,
which puts the partition above its utilization band of 50% to 55%.
