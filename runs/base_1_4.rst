Base of release 1.4: release 1.3 with spare cells
=================================================

This run builds release 1.3's function from the mainline RTL with the new
layout stage ``4_spare_cells`` (specification, section Spare cells), so that
a later fix can be made on the metal layers alone. Nothing else in the RTL,
the constraints or the flow changed. The layouts were built with ``make``
in the build folder of this session from commit b687f5a's flow, which every
later commit up to the freeze keeps unchanged, and the top was then frozen
(``flow/frozen/base_1_4.sha256``, ``make base-freeze``). A fresh clone of
commit 471e594 rebuilt the top in an empty folder, and ``make base-check``
found its DEF, its hierarchy and all 39 GDS layers equal to the frozen ones.

Verdicts
--------

``laurel_corr`` gave SIGNOFF PASS (29 checks passed, with ``--record``).
``laurel_hrx`` passed every one of its 29 checks except ``levels``, which
failed only because the partition's first run of this layout had failed its
``record`` check: ``runs/signoff.csv`` still held release 1.3's power
(8.58 mW against the new 9.42 mW). The partition's second run, which wrote
the new figures, passed. The top was not run a second time; the release run
signs off both levels again from a fresh clone.

Of the project checks on the base, flat timing, the summed IR drop, scan
shift, the four-state run, TM2.bR, both floorplan checks, the summed power
and the comparison with the ungated base (16 runs agree) passed. Layer RC
and stage margins failed, as in every release, and stay in
``signoff/pending``::

   laurel_corr   SIGNOFF PASS laurel_corr: 29 passed (second run, --record)
   laurel_hrx    SIGNOFF FAIL laurel_hrx: 29 passed; failed: levels
   flat-timing   PASS: 4 mode/corner sessions, no negative setup or hold slack
   ir-hierarchy  PASS: VDD 0.95 mV, VSS 0.94 mV over both levels
   power-sum     PASS: the summed workload power is 47.218 mW, 0.782 mW under 48.0 mW
   gating-compare PASS: 16 runs agree, 0 differ
   rc-correlation FAIL: medians -9.7% to +4.1%, 44.2% to 75.0% of a layer's nets within 20%
   stage-margins  FAIL: 235 endpoints moved more than 0.3 ns from global route,
                  0 kept the margin there and fail sign-off

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (a0d1021)
     - base of release 1.4
   * - setup slack, slow corner: partition, top, flat
     - +1.177, +0.330, +0.330 ns
     - +1.351, +0.327, +0.327 ns
   * - hold slack, fast corner: partition, top, flat
     - +0.057, +0.091, +0.083 ns
     - +0.056, +0.039, +0.039 ns
   * - placed cells without spares: partition, top, all
     - 34,713, 16,516, 155,368
     - 34,878, 17,513, 157,025
   * - spare cells: partition, top, all
     - none
     - 350 (25 clusters), 336 (24 clusters), 1,736
   * - registers without spares: partition, top
     - 5,685, 2,298
     - 5,685, 2,298 (and 50 and 48 spare flip-flops)
   * - clock gates: partition, top
     - 68, 73
     - 68, 73
   * - scan chains
     - 2,842 and 2,843 a partition, 1,149 and 1,149 top
     - 2,867 and 2,868 a partition, 1,173 and 1,173 top
   * - utilization, routed: partition, top
     - 53.0%, 52.1%
     - 53.6%, 52.2%
   * - workload power by sign-off: partition, top with four partitions
     - 8.58, 43.28 mW
     - 9.42, 47.08 mW
   * - top's own cells and SRAMs
     - 8.96 mW
     - 9.42 mW
   * - summed power of four copies and the top
     - 43.42 mW
     - 47.22 mW
   * - static IR drop over both levels
     - 0.80 mV
     - 0.95 mV
   * - bench simulation time (sign-off's bench check)
     - 47.1 s top, eight runs
     - 49 s top and 40 s partition, nine runs with ``trackers``, on a
       machine loaded with the extra-rules DRC and other checks

Utilization is every placed cell but fill, spares included, over the core.

What the spares cost
--------------------

``make power-breakdown`` splits each level's sign-off power by group.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - partition 1.3
     - partition base
     - top 1.3
     - top base
   * - clock tree buffers
     - 1.575
     - 2.163
     - 2.458
     - 2.612
   * - register clock pins
     - 1.516
     - 1.768
     - 0.861
     - 1.101
   * - registers, data and output
     - 1.427
     - 1.427
     - 0.625
     - 0.575
   * - combinational logic
     - 1.686
     - 1.683
     - 1.416
     - 1.531

The spare flip-flops' clock pins take 0.250 mW a partition and 0.239 mW in
the top (about 5 uW a flip-flop), and their gates and ties draw only
leakage. The larger cost is the free clock's tree, which must now reach 25
clusters spread over the whole partition core: 0.59 mW a partition, against
0.15 mW in the top, whose free tree already ran the length of the logic
band. Over the hierarchy the spares cost about 3.8 mW, and the receiver
stays 0.92 mW under its 48.0 mW goal by sign-off (0.78 mW summed).

The top has 997 more cells besides its spares. The clock-tree stage's setup
repair, which in release 1.3 mended seven endpoints and removed 924 buffers
on the way, found no setup miss on this layout and removed none, so the
top keeps about 880 more sg13g2_buf_1 than release 1.3. Its logic takes
0.12 mW more.

The top's hold slack fell from +0.091 to +0.039 ns at the fast corner, on
paths from the broadcast registers into the partitions' schedule
(``u_broadcast.bc_cycle[28]`` to ``u_corr2/u_schedule.cycle[8]``, +0.174 ns
flat), and on the top's own worst hold path at +0.039 ns. Both stay above
zero.

Not run
-------

The extra-rules DRC ran on the ECO top, not on the base. The top's sign-off
was not repeated after the partition's record run.
