Top-level lockup latch, tie nets and latch listing
==================================================

The first whole sign-off run of ``laurel_hrx`` failed three checks:
structure, slack and electrical. The results in the table come from
``signoff run signoff/laurel_hrx.toml`` on that layout and from the partial
run after the fix. Only ``build/hrx_fix_so`` and ``build/corr_fix_so`` hold
the reports of the new layout.

Lockup latch on the wrong side of the crossing
----------------------------------------------

Chain 9 passes from ``core_clk`` to ``stream_clk`` through ``scan_lockup_0``.
Scan stitching placed the latch next to the last ``core_clk`` flop (x =
4606 um) and ordered each domain south to north, so the wire from the latch
to the first stream flop crossed about 3,400 um of the die. That path has
only the half period from the core clock's falling edge::

    fail setup/func/slow_1p08V_125C: -0.15295 ns (at least 0), scan_lockup_0/Q
    to u_stream_input.word[18]$_DFF_P_/SCD

The latch is now placed next to the first flop of the new domain, which puts
the long wire on its D side. That side has the whole core period. Every
domain's serpentine can now run in four ways (from either corner, upward or
downward). Stitching tries each way of the first domain, joins each later
domain by the way that starts nearest, and keeps the shortest total. The
stitching log gives the crossing as 330 um.

Buffer trees on the tie-high net
--------------------------------

The 40 slew failures were on ``RESET_B`` pins of flops that have no reset
in the RTL, such as ``g_element[7].u_slice.capture[22]$_DFF_P_``. These pins
are not on the synchronized core reset. Synthesis ties them high, 1,647 pins
and eight memory ``A_DLY`` pins on one ``sg13g2_tiehi``. Timing-driven
global placement buffered that net into a tree of ``rebuffer*`` cells, and
detailed placement then gave each root its own tie. Flow timing treats a net
behind a tie cell as a constant with no slew, so neither ``repair_design``
nor the routed repair could see the weak leaves. Sign-off does time that
slew::

    fail slew/func/slow_1p08V_125C: 40 pins over; worst
    g_element[7].u_slice.capture[22]$_DFF_P_/RESET_B 3.317 ns (at most 2.507)

For that reason a repair after routing would not have helped. Global
placement now runs ``repair_tie_fanout`` first, so the placer sees one load
on each tie net and builds no tree. Detailed placement splits the ties again
before ``repair_design``, which removes the ties that scan stitching left
without a load. ``repair_design`` then lets neighbouring loads share a tie up
to the fanout limit. The earlier ``-separation 5`` was dropped because
``repair_design`` does not merge ties when it is set. With one tie for each
pin, the top's placed utilization came to 52.01% and failed the floorplan
check, which allows 52.0%.

.. list-table::
   :header-rows: 1

   * - Level
     - Tie cells
     - Buffers behind ties
   * - ``laurel_hrx`` before
     - 961
     - 305
   * - ``laurel_hrx`` after
     - 1,218
     - 0
   * - ``laurel_corr`` before
     - 222
     - 892
   * - ``laurel_corr`` after
     - 972
     - 0

Latch listing
-------------

``signoff/laurel_hrx.toml`` now lists ``scan_lockup_*`` under
``[[allow]] what = "latch"``.

Results
-------

Both levels were rebuilt with ``make gds``. The partition changed because
``flow/global_place.tcl``, ``flow/scan_stitch.tcl`` and
``flow/detail_place.tcl`` are inputs of its stages too. Its new views then
led to a new synthesis of the top. ``make check-floorplan`` passes at both
levels (top utilization 51.96%, partition 47.9%). ``make scan-shift`` passes
on all ten chains. The partial sign-off ran ``--only
structure,slack,electrical,clocks,routing,antenna,placement`` with
``--out build/hrx_fix_so`` for the top and ``--out build/corr_fix_so`` for
the partition, and every check passed at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top before
     - Top after
     - Partition before
     - Partition after
   * - sign-off setup slack, func slow (ns)
     - -0.153 (lockup)
     - 0.472
     - 1.071
     - 1.047
   * - lockup latch to stream flop, func slow (ns)
     - -0.153
     - 0.888
     - n/a
     - n/a
   * - sign-off hold slack, fast (ns)
     - not recorded
     - 0.099
     - 0.083
     - 0.039
   * - slew pins over, slow
     - 40 (worst 3.317 ns)
     - 0 (worst 0.334 ns, an SRAM pin)
     - 0
     - 0
   * - capacitance and fanout pins over
     - 0
     - 0
     - 0
     - 0
   * - unlisted latches
     - 1
     - 0
     - 0
     - 0
   * - flow setup WNS, routed, slow (ns)
     - 0.064
     - 0.517
     - 1.114
     - 1.053
   * - flow hold WNS, routed, fast (ns)
     - 0.031
     - 0.057
     - 0.046
     - 0.032
   * - cells
     - 16,065
     - 15,583
     - 50,816
     - 50,550
   * - cell area (um2)
     - 280,256
     - 275,087
     - 867,174
     - 863,032

The flow's own timing on the routed top gives the lockup latch 1.02 ns on
its Q side and 3.25 ns on its D side at the slow corner. Shift mode has
16.1 ns on the same path. The partition's worst hold is now an input port
path (``cfg_ref_data[0]``), 0.039 ns at the fast corner.

Not checked
-----------

No whole sign-off run was made, so the function, logic, power, IR, drc, lvs
and the other checks outside the list above were not run on these layouts.
A whole run of the top was in progress while both levels were rebuilt.
Its results may mix the old and the new layout and should not be used. The
top's utilization passes its floorplan target by only 0.04 points.
