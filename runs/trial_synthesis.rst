Trial synthesis and the lane count
==================================

The first full-size synthesis of both levels replaces the plan's size
estimate. It was run with the project's synthesis script (``make corr-synth``
and ``make hrx-synth``) at the slow corner, with registers kept, on the RTL of
commit 0d500e6. The partition's clock gating was already coarsened to 15
gates a partition, which costs about 8,500 cells of enable multiplexers over
the first RTL (35,960 cells with 113 gates).

.. list-table:: Synthesized size, ``LANES`` = 4
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell and macro area (um2)
     - copies
   * - partition ``laurel_corr``
     - 44,471
     - 7,207
     - 809,328
     - 4
   * - top ``laurel_hrx``
     - 10,037
     - 2,294
     - 197,000 of cells
     - 1
   * - whole design
     - 187,921
     - 31,122
     -
     -

The partition holds twice the registers of the plan's count of 3,400. Most of
the difference is in the two candidate banks (2,048 flip-flops), the telemetry
history (1,024), the eight trackers (1,216) and the frame copy of the
configuration (about 340), all of which the specification needs at their
full width.

.. list-table:: Partition cells by unit, from a quick mapped synthesis of the first RTL (113 clock gates)
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flip-flops
   * - schedule and input registers
     - 1
     - 285
     - 141
   * - configuration, live and frame copy
     - 1
     - 760
     - 686
   * - reference memory controller
     - 1
     - 75
     - 53
   * - lanes
     - 4
     - 7,727
     - 688
   * - magnitude sums
     - 4
     - 708
     - 96
   * - trackers, pass 1
     - 4
     - 4,108
     - 624
   * - trackers, pass 2
     - 4
     - 3,584
     - 592
   * - candidate banks
     - 1
     - 4,533
     - 2,048
   * - peak memory controller
     - 1
     - 548
     - 141
   * - amplitude solver
     - 1
     - 7,244
     - 301
   * - rebuild
     - 1
     - 3,713
     - 461
   * - despreader and history
     - 1
     - 5,013
     - 1,296
   * - readout
     - 1
     - 728
     - 75

Lane count
----------

The specification asks for ``LANES`` between 3 and 6 set to the value whose
total comes nearest 79,000 cells. Values 5 and 6 need other memories (a
reference word holds four lanes' chips), so only 3 and 4 were synthesized.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - users
     - partition cells
     - whole design (4 partitions and the top)
   * - 3
     - 12
     - 36,628
     - about 156,500
   * - 4
     - 16
     - 44,471
     - 187,921

Neither comes near 79,000, and 3 is the nearer. ``LANES`` stays at 4 for now,
because 3 lowers the user count to 12, which the port names, the report
format and the locked limits assume to be 16. The choice is left open.
