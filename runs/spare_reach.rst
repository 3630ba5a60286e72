Spare cluster reach
===================

The specification keeps every register within 350 um of a spare cluster
(section Spare cells). The spare stage of release 1.4 met that only by
chance. A lattice site that fell in a memory's or partition's halo moved to
the nearest edge of the halo, the stage printed the farthest distance
without judging it, and nothing measured the layout after legalization.
This record gives the new placement of the clusters, its check, and both
levels before and after.

Runs
----

The base is the flow of commit 18a5d04, ``make corr-route hrx-route``, kept
in ``build/base``. The change is the flow of commit c557662, ``make
corr-route hrx-route``. Its partition takes the same synthesis and global
placement as the base. Its top is synthesized again against the partition's
new views, so its global placement differs from the base's. The top was
therefore also run on the base's synthesis and partition views: copies of
``build/base/hrx`` and ``build/base/corr/abstract`` in ``build/top_spares``,
run with ``make BUILD_ROOT=build/top_spares hrx-route`` and ``-o`` on the
four partition views. That run's netlist and global placement are equal to
the base's.

Sign-off timing was run with ``signoff run signoff/NAME.toml -j 4 --only
slack --out build/signoff_LEVEL_slack`` on each layout, the base and the
base-synthesis top being moved to ``build/corr`` and ``build/hrx`` for their
runs. The base's distances come from the new check, ``check_spare_reach``
in ``flow/spare_reach.tcl``, called on the base's DEFs after
``read_physical_views``. All runs used 4 threads.

Cause
-----

In the base top, lattice point (8, 0) lies in the buffer memories of slices
4 and 5. Its cluster went down to the core's south edge between the two
memory pairs, while the registers that had that point nearest stand in the
slice strips above the memories. 21 registers were beyond 350 um at the
stage and 23 in the final layout, the farthest being
``g_element[4].u_slice.capture[14]`` at 390.8 um and 395.8 um. Three
clusters moved to a memory halo's northern edge stood on the lower edge of a
slice strip, which the legalizer keeps for the strip's own cells, so
detailed placement pushed them out again, by 43 to 46 um.

The base partition met the reach at the stage (349.7 um), but detailed
placement moves registers by up to 11 um, and two registers ended beyond
it (``u_peak.operand_first[12]``, 352.7 um from ``spare_03``).

Fix
---

The stage now reads the legal sites from the rows, which the floorplan cuts
round every macro and halo, less regions and placement blockages, and takes
only row segments wide enough for a cluster. Nothing in the stage names a
coordinate, so a new outline or macro placement needs no change to it. Each
lattice point's cluster goes to the nearest legal site, or, where that site
would leave some of the point's own registers beyond the planned reach, to
the site nearby that keeps the most of them. The sites are planned to
330 um, 20 um inside the reach, for the moves of legalization. After the
control-unit clusters, the stage adds a cluster wherever registers are
still beyond 330 um, at the legal site that brings the most of them within
reach, and measures again until none is left.

The stage then reads the placed clusters back, prints the farthest register
with its nearest cluster, and stops the flow when a register is farther than
350 um. The finishing stage runs the same check on the final placement.
The top's stage log gives::

    spare_cells: spare_02 at (2809.9, 264.6) um, lattice (8, 0), moved 253.4 um, 41 of its 41 registers in reach
    spare_cells: 17 registers out of reach of the lattice and control-unit clusters
    spare_cells: spare_25 at (2719.7, 752.2) um, 17 registers out of reach, farthest u_rebuild_sum.total_q\[5\]$_DFF_P_ at 381 um
    spare_cells: 26 clusters, 364 cells (2.28% of 15935), 6038 um2 (2.15% of 281022 um2)
    spare_cells: farthest register u_range_bearing.u_product.real_part\[8\]$_DFFE_PP_, 329.9 um from its nearest spare cluster spare_25
    spare_cells: all 2299 registers within 350 um of one of 26 spare clusters

``make spare-reach-bad`` runs the partition's stage with the cluster that
alone serves the most registers left out, and passes only when the stage
stops on the reach::

    spare_cells: fault: cluster at (709.9, 710.6) um removed, the only one within reach of 237 registers
    spare-reach-bad: the stage fails: 237 of 5685 registers beyond the spare reach of 350 um, farthest u_despreader.g_lane\[2\].g_element\[1\].value_kept\[10\]$_DFF_P_ at 436.4 um from spare_17

The same check also failed the base's final DEFs of both levels and the
base top's spare stage, with the counts given above. CI runs
``spare-reach-bad`` with the partition flow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition base
     - partition
     - top base
     - top, base synthesis
     - top
   * - lattice points kept
     - 10
     - 10
     - 20
     - 20
     - 22
   * - clusters added for reach
     -
     - 1
     -
     - 1
     - 1
   * - clusters
     - 25
     - 26
     - 23
     - 24
     - 26
   * - spare cells
     - 350
     - 364
     - 322
     - 336
     - 364
   * - share at the stage: cells, area
     - 0.96%, 0.91%
     - 1.00%, 0.95%
     - 2.03%, 1.90%
     - 2.12%, 1.99%
     - 2.28%, 2.15%
   * - farthest register at the stage (um)
     - 349.7
     - 326.8
     - 390.8
     - 329.6
     - 329.9
   * - farthest register, final layout (um)
     - 352.7
     - 324.8
     - 395.8
     - 326.2
     - 325.3
   * - registers beyond 350 um, final layout
     - 2
     - 0
     - 23
     - 0
     - 0
   * - routed cells, spares included
     - 35,042
     - 35,012
     - 16,292
     - 16,354
     - 16,411
   * - utilization, routed
     - 53.4%
     - 53.6%
     - 52.1%
     - 52.1%
     - 52.1%
   * - setup slack, slow corner, flow (ns)
     - +1.307
     - +1.253
     - +0.203
     - +0.229
     - +0.246
   * - hold slack, fast corner, flow (ns)
     - +0.060
     - +0.072
     - +0.045
     - +0.023
     - +0.022
   * - setup slack by sign-off (ns)
     - +1.389
     - +1.339
     - +0.326
     - +0.355
     - +0.334
   * - hold slack by sign-off (ns)
     - +0.060
     - +0.072
     - +0.045
     - +0.049
     - +0.022

The flow's slacks are those of ``reports/9_detail_route.summary``, which
the finishing stage writes. Utilization is the floorplan check's figure on
``final.def`` (cells but fill and decap, and macros, over the core). Every
layout had 0 router and 0 antenna violations. Between the spare stage and
detailed placement, registers moved by up to 9.3 um in the partition and
16.4 um in the top, and clusters by up to 7.7 um and 10.5 um. The scan
chains are 2,868 and 2,869 flip-flops long in the partition and 1,175 and
1,176 in the top (2,867 and 2,868, 1,172 and 1,173 in the base).

The partition gains one cluster, for eight registers near the south-east
corner that the lattice left beyond 330 um. On the base's synthesis the top
gains one cluster. In the make flow the top keeps two more lattice points,
because its new global placement puts registers nearest to them, and gains
one cluster for 17 registers.

The top's hold slack fell to +0.022 ns in the make flow, on the scan inputs
of ``u_broadcast.bc_sample[40]`` and ``[43]``. On the base's synthesis it
is +0.049 ns by sign-off, so the fall comes with the top's new synthesis
and placement rather than with the spares, and it stays above zero.

Not run
-------

Power was not measured. The base of release 1.4 gives about 5 uW for each
spare flip-flop's clock pin, and the change adds 2 flip-flops a partition
and 6 in the top, with a free clock tree to reach them that was not
measured either. Sign-off was run for slack only: no whole sign-off, no
flat timing across the levels, no GDS, DRC or LVS. ``spare-reach-bad`` runs
on the partition only. The top's faulty case was not made, and its checks
failed only on the base's layouts.
