Area of release 1.4
===================

Release 1.4's standard-cell area was measured by unit and by class on both
levels, at synthesis, as the outline rule counts it before layout, after
scan stitching and after routing. The figures below come from one run of
``make area-breakdown`` at commit 246a24d, in 25 s, with the level folders
pointed at the release run's build (run record Release 1.4)::

    make area-breakdown AREA_CORR_DIR=$RELEASE/corr AREA_HRX_DIR=$RELEASE/hrx \
        AREA_TOP_DIR=$RELEASE/eco2/hrx AREA_UNIT_DIR=$EXPORT/build/units

``RELEASE`` is that build folder. ``EXPORT`` is an export of commit 99337eb
(``git archive``) in which ``make tech`` and ``make unit-sizes`` wrote the
kept-hierarchy netlists of both levels. That target checks for the
partition's slow Liberty view and both routed netlists before it starts, so
they were put into the export's ``build/`` from the release build, though
its synthesis reads only the Liberty view. ``make area-breakdown-bad`` with the
same variables passed in 15 s: the script failed a partition netlist with a
``supply0`` statement (``synth.v line 33: cannot parse``) and a routed DEF
without one inverter (``1 only in the netlist``), as it must.

Method
------

Every cell's area is its LEF outline, from the platform's standard-cell LEF,
the kit's SRAM LEFs and the release's partition LEF. Memories and
partitions are listed apart, and fill is counted apart and left out. The
kit's flow places no tap cells. The stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - netlist
   * - synthesized
     - ``corr/synth.v``, and for the top ``hrx/synth.v`` (the base's
       synthesis, as ECO 2 changed no cell)
   * - scan-ready
     - the synthesized netlist with each flop at the size of its scan twin
       (``scan_masters`` of the flow settings), which is the cell area that
       the outline rule starts from (specification, section Floorplan)
   * - scan-stitched
     - ``5_scan_stitch.def`` of each level, which also holds the buffers
       of timing-driven placement, a tie for every constant pin, the spare
       cells and the scan-out buffers
   * - routed
     - ``corr/final.v`` and, for the top, ECO 2's own ``eco2/hrx/final.v``,
       each checked to hold exactly the cells of its ``final.def`` less
       fill. The ECO top has the base top's cells (302,157.475 um2 in
       both DEFs), with 12 spare cells connected
   * - kept hierarchy
     - the netlists of ``make unit-sizes``, in which a cell's unit is known
       from its instance path

The IHP cells include no full adder or comparator, so synthesis builds sums
from XOR and XNOR cells with AND-OR carry logic, and comparators as chains
of AND-OR cells without XOR. The classes are taken in this order, the first
that fits:

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - spares
     - instances named ``spare_*``, used ones included
   * - clock cells
     - clock gates, and every cell that a clock net loads, traced from the
       clock ports through gates, buffers and logic to the register clock
       pins (tree buffers, and at the top 4 diodes on the partitions' clock
       pins)
   * - registers
     - flip-flops and latches, the top's scan lockup latch included
   * - ties, antenna diodes
     - ``sg13g2_tiehi``, ``sg13g2_tielo``; ``sg13g2_antennanp``
   * - buffers and inverters
     - buffers, inverters and delay cells off the clock nets
   * - arithmetic
     - XOR and XNOR cells; cells on a carry chain, which is a run of at
       least 8 logic cells each of which is the only load of the one before
       (looking through buffers and inverters); then, until nothing
       changes, any other logic gate whose loads are all arithmetic
       (generate terms, partial products), whose inputs all are (carry out,
       reductions), or which has an arithmetic input and an arithmetic load
   * - multiplexing
     - ``mux2`` and ``mux4`` cells, the AND-OR select cells ``a22oi`` and
       ``a221oi`` off carry chains, and gates whose inputs all come from
       multiplexing cells (the OR trees)
   * - other logic
     - the rest: decoders, enables, word clears, control

The chain length of 8 separates the two uses of the AND-OR cells. The
24-bit compare of a tracker (``sum > best_sum``) is a chain of 22 cells. Of
the synthesized partition's 5,457 a22oi and a221oi cells, 350 lie on chains
of 8 or more, all in the trackers, lanes and solver, and 5,097 on runs of 1
to 6. A compare narrower than about 8 bits stays below the length and falls to
other logic or multiplexing, and a word cleared by AND gates (the banks'
``frame_start`` clear, 848 ``and2`` cells) is other logic. Units whose only
operators are address decodes come out with no arithmetic (candidate banks,
configuration, readout).

A register belongs to the unit of its name (``u_solver.*``,
``g_lane[l].u_lane.*``, ``g_lane[l].u_tracker1.*`` and so on), a memory to
the unit that holds it, and a spare flop to the spare cells. Every other
cell is split over the registers and memories at the end of its output
cone, through logic, buffers and clock gates to the first register or
memory pin on each path, in proportion to their number in each unit. So a
clock tree buffer is split over the registers it clocks, and the reset and
scan-enable trees over all registers. A cell whose cone ends only at ports
or partition pins is split over the registers at the start of its input
cone, and an antenna diode goes with the driver of its net.

The rule was run on the kept-hierarchy netlists, where every cell's unit is
known. It puts 17,515 um2 of the partition's 520,290 um2 (3.37%) and 4,086
of the top's 193,963 um2 (2.11%) in another unit. Most of the partition's
share is the candidate banks' read multiplexer, 11,679 um2 of multiplexing
in the kept netlist, which counts to peak memory control because its
registers capture the read data (banks 14,231 um2 low, peak memory control
14,388 um2 high). The partition's own top-level cells (1,887 um2, chiefly
buffers) spread over the units. At the top, ``u_buffer_control`` holds
no register, so its 1,401 um2 count to the buffer slices.

Each table adds up to its level's standard-cell area, which the script
checks. The totals agree with the other reports of the release:

.. list-table::
   :header-rows: 1

   * - stage
     - partition (um2)
     - top (um2)
     - against
   * - synthesized
     - 512,626.061 (30,118 cells)
     - 189,341.712 (10,177 cells)
     - by the slow Liberty areas 512,437.439 and 189,295.331, which with
       the memories and partitions at their Liberty areas give the
       synthesis area reports' 612,415.069 and 6,313,222.018 within
       0.003 um2
   * - scan-ready
     - 595,144.973
     - 222,697.642
     - 594,441 and 220,834 at the outline's derivation
   * - scan-stitched
     - 644,052.125 (36,688 cells)
     - 287,281.210 (16,282 cells)
     -
   * - routed
     - 652,826.563 (35,228 cells; 60,351 fill cells of 618,752.131 um2 left
       out)
     - 302,157.475 (17,849 cells; 408,377 fill cells of 5,792,891.126 um2
       left out)
     - ``cell_area_um2`` of the release run in ``runs.csv``

The memories are apart: 49,488.499 um2 (256x32) and 50,489.133 um2 (64x64)
in each partition, and 8 x 79,719.898 um2 (512x32) in the top. No cell of
the routed partition falls to no unit. At the top 1,295 um2 (0.43%) does:
the clock branches that reach only the partitions' clock pins, and the scan
ports' buffers with the diodes on those nets. The spare cells' row also
holds the shares of the tree, buffers and diodes whose cones reach spare
cells (804 um2 in the partition, 1,723 um2 in the top).

Partition
---------

.. list-table:: ``laurel_corr`` by unit, um2
   :header-rows: 1

   * - unit
     - kept hierarchy, by path
     - synthesized
     - scan-ready
     - routed
   * - amplitude solver
     - 85,698
     - 83,227
     - 87,597
     - 92,279
   * - lanes
     - 64,792
     - 64,050
     - 71,583
     - 74,899
   * - trackers
     - 72,819
     - 70,831
     - 84,069
     - 90,829
   * - despreader and history
     - 79,387
     - 79,989
     - 94,403
     - 100,678
   * - candidate banks
     - 99,384
     - 84,932
     - 107,228
     - 120,169
   * - rebuild
     - 45,634
     - 45,352
     - 51,652
     - 56,082
   * - configuration
     - 30,770
     - 30,828
     - 38,318
     - 41,852
   * - readout
     - 9,700
     - 9,711
     - 10,800
     - 11,485
   * - peak memory control
     - 11,436
     - 24,964
     - 27,011
     - 31,034
   * - schedule
     - 8,555
     - 7,744
     - 9,790
     - 12,033
   * - reference control
     - 2,801
     - 3,114
     - 3,768
     - 5,541
   * - sums
     - 7,426
     - 7,868
     - 8,913
     - 9,336
   * - partition top level
     - 1,887
     -
     -
     -
   * - no unit
     -
     - 15
     - 15
     -
   * - spare cells
     -
     -
     -
     - 6,610
   * - total
     - 520,290
     - 512,626
     - 595,145
     - 652,827

The routed partition by class, from ``build/area/area_laurel_corr.txt``::

  unit                          registers      arith        mux    buf/inv       ties      clock     spares      other      total   share
  amplitude solver                  19129      48315      11349       7923        366       1318          0       3879      92279   14.1%
  lanes                             32968      23344       8496       3943        568       1842          0       3737      74899   11.5%
  trackers                          57916       8177       5033       9878         63       4272          0       5490      90829   13.9%
  despreader and history            63069       7868      13252       6022        936       3889          0       5642     100678   15.4%
  candidate banks                   97542          0          0       4874       1538       8330          0       7884     120169   18.4%
  rebuild                           27564       8826       7532       4356        381       2463          0       4961      56082    8.6%
  configuration                     32768          0       2515       4201          0       1626          0        742      41852    6.4%
  readout                            4763          0       3504       1408         45        390          0       1376      11485    1.8%
  peak memory control                8958         23      13309       5459       1166        802          0       1317      31034    4.8%
  schedule                           8958         26         48       1570         64        799          0        569      12033    1.8%
  reference control                  2858         23        394        985        720        279          0        282       5541    0.8%
  sums                               4572       1444        356        529        148        354          0       1932       9336    1.4%
  (spare cells)                         0          0          0        426          0        377       5806          0       6610    1.0%
  total                            361064      98047      65787      51574       5995      26742       5806      37812     652827  100.0%
  share                             55.3%      15.0%      10.1%       7.9%       0.9%       4.1%       0.9%       5.8%
  cells                              5685       9464       6042       7353        826       1166        350       4342      35228

With the read multiplexer's 11,679 um2 of the kept synthesis moved back,
the candidate banks hold about 132,000 um2 routed and peak memory control
about 19,000 um2.

Top
---

.. list-table:: ``laurel_hrx`` by unit, um2 (the top's own cells)
   :header-rows: 1

   * - unit
     - kept hierarchy, by path
     - synthesized
     - scan-ready
     - routed
   * - range and bearing
     - 65,344
     - 64,516
     - 74,734
     - 85,454
   * - buffer slices
     - 48,517
     - 47,965
     - 55,048
     - 84,307
   * - reference queue
     - 30,818
     - 30,374
     - 37,617
     - 43,923
   * - rebuild sum
     - 10,213
     - 10,221
     - 11,789
     - 17,394
   * - broadcast
     - 12,175
     - 12,189
     - 15,121
     - 23,991
   * - configuration decoder
     - 7,158
     - 7,269
     - 8,619
     - 11,567
   * - report
     - 4,632
     - 5,011
     - 5,505
     - 7,334
   * - sample sets
     - 4,766
     - 4,974
     - 5,786
     - 6,260
   * - schedule
     - 3,300
     - 2,912
     - 3,449
     - 3,784
   * - stream input
     - 1,725
     - 1,733
     - 2,226
     - 3,686
   * - word take
     - 1,985
     - 1,969
     - 2,535
     - 5,231
   * - buffer control
     - 1,401
     -
     -
     -
   * - reset synchronizers
     - 232
     - 196
     - 254
     - 635
   * - top level
     - 1,696
     -
     -
     -
   * - no unit
     -
     - 15
     - 15
     - 1,295
   * - spare cells
     -
     -
     -
     - 7,297
   * - total
     - 193,963
     - 189,342
     - 222,698
     - 302,157

The routed top by class, from ``build/area/area_laurel_hrx.txt``::

  unit                          registers      arith        mux    buf/inv       ties      clock     spares    antenna      other      total   share
  range and bearing                 44723      12510       6138       9511        699       3083          0        871       7920      85454   28.3%
  buffer slices                     30995       6762       3661      22944       7083       3307          0          0       9554      84307   27.9%
  reference queue                   31688        218       3420       3973        478       2875          0        414        856      43923   14.5%
  rebuild sum                        6866       2257         11       4123        161        593          0        785       2596      17394    5.8%
  broadcast                         12830         44       1288       7466         94        902          0        993        375      23991    7.9%
  configuration decoder              5906        131        600       2580         56        481          0        501       1312      11567    3.8%
  report                             2159        116       1284       2037          0        216          0          0       1522       7334    2.4%
  sample sets                        3556        484        223        507          0        217          0          0       1273       6260    2.1%
  schedule                           2350        109        161        314          0        188          0          0        663       3784    1.3%
  stream input                       2190          0         18       1015         44        395          0          5         18       3686    1.2%
  word take                          2477         15          0       2444         43        237          0          0         16       5231    1.7%
  reset synchronizers                 254          0          0        282         15         74          0         11          0        635    0.2%
  (no unit)                             0          0          0       1007          0        174          0        114          0       1295    0.4%
  (spare cells)                         0          0          1       1171          0        541       5574          5          5       7297    2.4%
  total                            145994      22646      16805      59373       8673      13283       5574       3701      26109     302157  100.0%
  share                             48.3%       7.5%       5.6%      19.6%       2.9%       4.4%       1.8%       1.2%       8.6%
  cells                              2299       1860       1536       6310       1195        624        336        680       3009      17849

Of the word take's 2,444 um2 of buffers, 2,281 um2 are 140 hold delay
cells. Of the top's 1,195 ties, 952 (6,909 um2) hold constant pins of the
eight buffer memories, 119 at each.

Scan-ready area and growth
--------------------------

The partition's scan-ready cell area is 595,145 um2, 0.1% above the 594,441
um2 that the outline was derived from. Registers take 60.7% of it,
arithmetic 16.3%, multiplexing 11.0%, other logic 6.4%, buffers and
inverters 5.2%, the 68 clock gates 0.4% and the two ties of synthesis
under 0.1%. The scan twins alone add 82,519 um2 to the synthesized
registers (63.504 against 48.989 um2 a flop).

From scan-ready to routed, the partition grew by 57,682 um2 (9.7%) and the
top by 79,460 um2 (35.7%), against the 8% and 24% that the outline rule
allows. The changes by instance name:

.. list-table:: Growth from scan-ready to routed, um2
   :header-rows: 1

   * - class
     - partition
     - top
     - what was added or removed
   * - clock cells
     - +24,645
     - +11,032
     - the clock tree: 1,098 buffers in the partition (830 leaf, 268
       branch), 547 and 4 diodes in the top
   * - buffers and inverters
     - +20,722
     - +50,172
     - placement repair (3,777 cells, 27,849 um2; top 3,590, 32,797), hold
       (166, 2,257; top 667, 10,424), fanout, length, slew and load limits
       (614, 5,415; top 741, 7,988), port and partition-output buffers
       (169, 1,435; top 339, 2,510), remapped inverters (29, 171) and
       scan-out buffers, less the synthesis buffers that layout removed
       (1,920 cells, 16,613 um2; top 436, 3,925)
   * - ties
     - +5,980
     - +8,658
     - 826 and 1,195 ties named after their loads; 234 and 952 of them at
       memory pins
   * - spares
     - +5,806
     - +5,574
     - 350 and 336 spare cells in 25 and 24 clusters
   * - antenna diodes
     -
     - +3,701
     - 680 diodes at the partition pins
   * - logic and registers
     - +528
     - +322
     - cells restructured and resized by repair, the top's lockup latch
   * - total
     - +57,682
     - +79,460
     -

The scan-stitched layout is no pure scan-ready netlist. It already carries
the placement repair (27,171 and 42,655 um2) and a tie for every constant
pin (4,326 ties, 31,396 um2, and 2,606, 18,913 um2), which detailed
placement shares again, so its area lies above the routed partition's in
ties and below it in the tree.

Top die
-------

The routed top die of 5109.60 x 2570.40 um, from ``area_outline.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - um2
     - share
   * - four partition dies
     - 5,822,337
     - 44.3%
   * - eight buffer memories
     - 637,759
     - 4.9%
   * - top cells, routed without fill
     - 302,157
     - 2.3%
   * - free rows (fill)
     - 5,792,891
     - 44.1%
   * - core without rows (channels between partitions, halos)
     - 411,323
     - 3.1%
   * - core margins
     - 167,248
     - 1.3%
   * - die
     - 13,133,716
     - 100%

The outline rule sizes the core for the grown cell area and the macros
together at the target utilization. The script checks it first on the
scan-ready areas of the derivation, where it gives both frozen dies to the
hundredth of a micron. The partition dies and memories thus bring 0.92 um2
of core each for every um2 of their own, which is most of the free rows,
and the top's cells fill 5.0% of its rows.

On release 1.4's scan-ready areas the rule gives a partition of 1204.32 x
1209.60 um and a top of 5112.00 x 2570.40 um (13,139,885 um2), two and
five site columns wider than the frozen dies. There, 1% of the partition's
cell area (5,951 um2 scan-ready, 6,528 um2 routed) is worth 0.730% of the
top die: the partition die shrinks by 0.850%, and each point of the
partition die is worth 0.859 point of the top die. The claim that one point
of a partition's cell area is worth about 0.7 point of the top's die holds.
On the site and row grid the same step gives 0.890%. One percent of the
top's own cells is worth 0.041%.

Partition area for a smaller top die
------------------------------------

For a top die of at most 12,477,000 um2 at the same utilizations, with the
top's own logic unchanged, the partition's scan-ready cell area must fall by
39,705 um2 (6.67%), or 38,656 um2 off the grid. Routed, that is 42,882 um2
at the rule's growth of 8%, and 43,553 um2 at release 1.4's growth of 9.7%.
The dies then come to 1169.28 x 1171.80 um and 4979.52 x 2502.36 um
(12,460,552 um2). The cut is 11.0% of the partition's registers, about 625
scan flops, or 40.9% of its arithmetic.

Each um2 of the top's scan-ready logic that is removed lowers the
partition's cut by 0.149 um2 (0.120 um2 for each routed um2 at the top's
24%). The top's own logic alone cannot reach the target, because the rule
leaves the die above it with no top cells at all.

Not checked
-----------

The arithmetic and multiplexing classes rest on the structure of the
netlist and have no exact reference, because no synthesis run keeps the
operators apart. They were checked on a few cones only (the trackers'
compares, the banks' registers and the units without operators).

The units of the flat netlists carry the rule's error measured above, and
the kept-hierarchy figures are exact only for their own netlists, which lie
1.5% (partition) and 2.4% (top) above the flat synthesis.

The target was run on the release build only, not on a build of its own
commit, whose layouts were not built. Without them a plain ``make
area-breakdown`` stops at the first missing input (``build/corr/synth.v is
missing``). It is not part of ``make ci``, which builds no routed layout.
