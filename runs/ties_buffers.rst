Shared ties and layout buffers
==============================

The partition of release 1.4 places 826 ties for 4,324 constant pins and
the top 1,195 for 2,604. Layout also adds 5,855 buffers, inverters and delay
cells to the partition (61,795 um2, 9.5% of its cell area) and 4,928 to the
top. This record shares the ties, counts where the layout's buffers come
from, and gives the changes that were tried on them. Only the tie sharing
was kept.

Runs
----

The base is the flow of commit f3be150, ``make BUILD_ROOT=build/base
corr-route hrx-route``. Its partition is byte-equal to release 1.4's
``final.def``, so the partition's base figures are release 1.4's. Its top
differs from release 1.4's, because commit f3be150 changed the top's RTL.
The change is the flow of commit 1df6c31, ``make corr-route hrx-route``.
With the partition's new views the top is synthesized again, and its layout
can move by about 1,000 cells with the clock-tree repair (section Where the
buffers come from). The top is therefore also compared on the base's
synthesis and partition views: a copy of ``build/base/hrx`` and
``build/base/corr/abstract`` in ``build/top_ties``, run with ``make
BUILD_ROOT=build/top_ties hrx-route`` and ``-o`` on the four partition
views. Every figure of the buffers below comes from
``flow/buffer_census.py`` (``make buffer-census``, commit 1382136). All runs
used 4 threads.

Ties
----

Global placement gives each constant pin a tie of its own, and detailed
placement split them again and left the merging to repair, which merged
neighbours to an unstated distance (up to 73 um) and left 278 ties with one
pin. Among those were all 234 memory pins, because repair gives each block
pin a tie of its own. Detailed placement now groups the pins itself: up to 8
pins within 40 um of the group's median, the tie at that median or at the
nearest halo edge, and the net held dont_touch. The memories' BIST inputs
other than A_BIST_EN share ties too, since the memory ignores them while
A_BIST_EN is low. The specification derives the radius (section Tie cells).

In the top, the first run put the BIST ties of the buffer memories above the
slice strips, up to 91 um from their pins, because the legalizer keeps cells
that are not members out of a region. A tie that stands in a strip now joins
the strip's group (commit 1df6c31), and the farthest memory pin fell to
48.7 um. The partition's stage log gives::

    detail_place: sg13g2_tiehi, 4092 loads on 553 ties (4092 before), 2 of them block pins alone, 0 ties at ports left alone
    detail_place: sg13g2_tielo, 232 loads on 53 ties (234 before), 18 of them block pins alone, 0 ties at ports left alone
    detail_place: farthest tie load 49.7 um at a cell pin, 45.0 um at a block pin

.. list-table:: Ties by the number of pins they hold
   :header-rows: 1

   * - level
     - 1
     - 2 to 7
     - 8
     - ties
   * - ``laurel_corr`` base
     - 278
     - 71
     - 477
     - 826
   * - ``laurel_corr`` shared
     - 29
     - 121
     - 451
     - 601
   * - ``laurel_hrx`` base
     - 978
     - 28
     - 189
     - 1,195
   * - ``laurel_hrx`` shared, base synthesis
     - 367
     - 155
     - 165
     - 687

The spare-cluster ties (25 a level, 23 in the make flow's top, whose
placement differs) are not counted and kept their loads. In the top, 336 memory pins keep a tie each (256 A_BM, 64 A_DIN, 8
A_BIST_EN, 8 A_DLY).

Where the buffers come from
---------------------------

The census takes every buffer, inverter and delay cell of the routed layout
that is not in the synthesized netlist, and classes it by its name where the
flow names it (hold, long nets, ports), else by the net at the root of its
tree: the clock, a net whose sinks are mostly RESET_B or SCE pins, or other
nets with more or fewer than 8 sinks. A ``rebuffer`` cell first seen at the
clock-tree stage is counted as setup repair.

.. list-table:: Release 1.4 partition, layout-added cells by the net they serve
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - global placement
     - detailed placement
     - clock tree stage
     - global route
   * - clock tree
     - 1,098
     - 24,645
     -
     -
     - 1,098
     -
   * - reset tree
     - 292
     - 3,048
     - 252
     - 25
     - 15
     -
   * - scan enable
     - 1,148
     - 9,810
     - 999
     - 94
     - 55
     -
   * - other nets over 8 sinks
     - 2,140
     - 13,971
     - 1,939
     - 174
     - 27
     -
   * - slew, 8 sinks or less
     - 169
     - 1,473
     - 127
     - 16
     - 26
     -
   * - setup repair
     - 436
     - 2,762
     -
     -
     - 436
     -
   * - hold repair
     - 166
     - 2,257
     -
     -
     - 166
     -
   * - long nets
     - 235
     - 2,370
     -
     - 191
     - 29
     - 15
   * - ports (2 from scan stitching)
     - 171
     - 1,459
     -
     - 169
     -
     -

Global placement's timing-driven repair builds most of the fanout trees: it
drops all but 5 of the 1,579 buffers of synthesis and buffers the netlist
twice while the cells still move, and the repairs after it patch the trees again. Against
the least count that the fanout limit of 8 allows, the scan enable tree
holds 1,149 cells for 828 in 13 levels (567 of them inverters in pairs), the
reset tree 293 for 234 in 12 levels, and the 587 other nets over 8 sinks
3,131 for 2,076 (synthesis' inverters included). ``u_schedule.frame_start``
alone drives 1,100 sinks through 218 cells for 156. The clock-tree stage's
setup repair then removes 557 to 667 of these buffers with no setup miss
(667 in release 1.4). In the base top the same repair removed 1,169, in a
run that began with the partitions' ``core_rst_n`` pins 0.99 ns short.

Changes tried on the buffers
----------------------------

None of these was kept. Each was judged on the routed partition against the
shared-tie flow (35,042 cells, 650,471 um2), and where it touched the top, on
the base's top synthesis against the shared-tie flow before the strip fix
(16,345 cells, 291,665 um2).

.. list-table::
   :header-rows: 1

   * - change
     - partition
     - top
     - why not kept
   * - scan enable and reset trees built again after placement, from the
       placed sinks in groups of 8
     - 34,773 cells, 648,425 um2; scan enable 1,018 cells, reset 297
     - 17,308 cells, 298,418 um2
     - repair split 185 of the new tree's nets that span over 100 um; in the
       top the quicker reset met at the partition pins, the clock-tree
       repair removed no buffers, and the top grew by 963 cells
   * - the scan enable tree alone built again
     - 34,793 cells, 648,920 um2; scan enable 1,030
     - 16,551 cells, 294,076 um2, setup 0.027 ns, 102 more hold cells
     - the shallower tree took the delay that had held SCE hold
   * - scan_en held dont_touch through global placement
     - setup 0.469 ns against 1.307
     -
     - the unbuffered net misled the timing-driven placer
   * - global placement leaving the netlist alone
       (``-keep_resize_below_overflow 0``)
     - 35,094 cells, 651,818 um2; repair added 2,779 buffers after placement
     -
     - no area gained
   * - the same, with the synthesized buffers removed after placement
     - 34,587 cells, 648,760 um2 (with the trees built again)
     - 17,095 cells, 303,794 um2; 981 setup buffers on the global routes
     - the top's placement lost its timing
   * - global placement's first repair pass left out
       (``-keep_resize_below_overflow 0.2``)
     - 35,858 cells, 652,101 um2; scan enable 2,212
     -
     - the scan enable tree nearly doubled
   * - global placement's buffers removed after placement
     - 35,110 cells, 653,023 um2; repair added 2,496 for 2,039 removed
     -
     - more buffers than before
   * - ``repair_timing -recover_power 100`` after the tree's setup repair
     - 34,749 cells, 644,522 um2; setup 0.196 ns routed, 0.040 ns at global
       route
     -
     - it spent 1.1 ns of setup slack for 0.9% of area

The rebuilt trees show that the router's own rules, not the order of the
stages, set most of the count: its repair splits any tree net that spans
over about 100 um, so a scan enable tree cannot end near the 828 cells that
the fanout limit alone needs. The tools document (Tools, section Router
notes) describes the behaviours met here.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition base
     - partition shared
     - top base
     - top shared, base synthesis
     - top shared, make flow
   * - ties
     - 826
     - 601
     - 1,195
     - 687
     - 690
   * - buffers, inverters and delay cells
     - 8,451
     - 8,491
     - 5,817
     - 5,661
     - 5,783
   * - of them layout-added
     - 5,855
     - 5,887
     - 4,928
     - 4,768
     - 4,874
   * - cells
     - 35,228
     - 35,042
     - 16,864
     - 16,246
     - 16,292
   * - cell area (um2)
     - 652,827
     - 650,471
     - 295,705
     - 290,725
     - 290,406
   * - placed utilization
     - 51.7%
     - 51.6%
     - 52.0%
     - 52.0%
     - 52.0%
   * - setup WNS at global route, slow (ns)
     - 1.173
     - 1.146
     - 0.012
     - 0.040
     - -0.033
   * - hold WNS at global route, fast (ns)
     - 0.061
     - 0.063
     - 0.046
     - 0.033
     - 0.046
   * - setup WNS routed, slow (ns)
     - 1.285
     - 1.307
     - 0.202
     - 0.243
     - 0.203
   * - hold WNS routed, fast (ns)
     - 0.053
     - 0.060
     - 0.043
     - 0.041
     - 0.045
   * - sign-off setup and hold slack (ns)
     - 1.351, 0.056 (release 1.4)
     - 1.389, 0.060
     - not run
     - not run
     - 0.326, 0.045
   * - routed wire length (m)
     - 1.934 (release 1.4)
     - 1.929
     - not run
     - not run
     - not run

The ties save 1,633 um2 in the partition and 3,687 um2 in the top. The
partition's cell area fell by 2,356 um2 (0.36%), so the other 723 um2 came
from the repairs' run-to-run movement, which also moved the buffer count by
+40. The top's fell by 4,980 um2 (1.7%), of which 508 cells and 3,687 um2
are ties. The top's global-route setup slack after repair is -0.033 ns in
the make flow. The global routes read the top about 0.2 ns pessimistic at
the slow corner, no stage repaired after routing (``eco_repairs none``), and
sign-off's slack check gave 0.326 ns.

``make corr-check hrx-check`` and ``make corr-placed-check
hrx-placed-check`` passed on the make flow's layouts, and ``make
hrx-check`` on the top of the base synthesis. The routed partition
(``build/corr/final.v``) is equivalent to the RTL (``make corr-equiv
CORR_STITCHED=build/corr/final``, EQUIVALENT in 8 s), and ``make
scan-shift`` shifted all ten chains of both levels. Sign-off's layout checks
passed on both levels::

    signoff run signoff/laurel_corr.toml -j 4 --only slack,electrical,placement,antenna,macros,grid --out build/signoff_corr_ties
    figures: ... cell_area_um2=6.5047e+05 period_ns=8.68 setup_slack_ns=1.3889 hold_slack_ns=0.060179
    signoff run signoff/laurel_hrx.toml -j 4 --only slack,electrical,placement,antenna,macros,grid --out build/signoff_hrx_ties
    figures: ... cell_area_um2=2.9041e+05 period_ns=8.68 setup_slack_ns=0.32575 hold_slack_ns=0.044686
    signoff run signoff/laurel_corr.toml -j 4 --only routing --out build/signoff_corr_routing
    PASS  routing      6 of 6 items passed, 148 s

``flow/buffer_census.py`` failed as it must on a copy of the partition's
``final.def`` without its NETS section::

    buffer_census: FAIL: build/census_bad/final.def has no NETS section

Left open
---------

* The whole sign-off was not run. Of its checks only slack, electrical,
  placement, antenna, macros and grid ran on both levels, and routing on the
  partition alone; drc, lvs, power, IR and the function checks did not run on
  these layouts.
* The scan enable tree keeps 321 cells over the count bound in the
  partition, the reset tree 59 and ``u_schedule.frame_start`` 62. Building
  them again did not pay, for the reasons in the table above.
* In the top, 256 A_BM and 64 A_DIN memory pins keep a tie each. A glitch on
  them during a write could change a stored bit, so they were not shared.
* The clock tree is the largest class (24,645 um2 in the partition). Its
  leaves drive at most 8 sinks, yet 421 of 830 are sg13g2_buf_8 or
  sg13g2_buf_16. It was not changed here.
* The top's cell count depends by about 1,000 cells on whether the
  clock-tree repair runs its buffer phase, which a miss at the partitions'
  reset pins decides. A deliberate removal of global placement's unneeded
  buffers would make it stable, and was not found among the repair's
  options.
