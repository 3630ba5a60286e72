Top-level whole sign-off runs
=============================

The first whole run of ``laurel_hrx`` (started at commit 7cad2df) was cut
short: the layouts of both levels were rebuilt while it ran, so its results
mix two layouts. It had already found three faults, each fixed before the
next run and recorded in ``hrx_signoff_fixes.rst``: setup at the scan lockup
latch (-0.153 ns), slew on a tie net that placement had buffered (3.3 ns
against 2.5) and the lockup latch missing from the structure allowances.

Run at d331af2
--------------

``signoff run signoff/laurel_hrx.toml --record`` on the layout of commit
d331af2, with the partition that had passed its own run, gave SIGNOFF FAIL
with 29 checks passed and one failed. levels passed, since the partition's
run was on the same GDS and RTL.

::

    figures: setup_slack_ns=0.28447 hold_slack_ns=0.035513 power_mw=68.682
    FAIL  drc          3 of 6 items passed, 862 s
        fail rule/NBL.c: 16 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
        fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
        fail rule/NW.b1: 8 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

An earlier drc run had found 804 M1.b markers along the seams of the buffer
memory pairs, which were abutted. They were then placed two sites (0.96 um)
apart, which cleared M1.b but left the memories' buried n-layers and n-wells
closer than the well rules allow. The markers lie in the 0.96 um gaps.

Fix
---

The memories of a pair now stand 8 sites (3.84 um) apart, above the 3.2 um
of NBL.c. The partition's layout came out byte-identical after the change,
so its signed-off run still applies.

.. list-table::
   :header-rows: 1

   * - memory spacing in a pair
     - M1.b
     - NBL.c, NBL.d, NW.b1
   * - 0 um (abutted)
     - 804
     - not run
   * - 0.96 um
     - 0
     - 16, 16, 8
   * - 3.84 um
     - 0
     - 0

The top runs the kit's main DRC rules only (``[decks] extra_rules =
false``), as a release of over 10,000 cells does, because the extra rules run
on one core and took over half an hour without finishing on this die.

Run at 58700a4
--------------

The same command on the layout with 3.84 um between the memories of a pair
gave SIGNOFF PASS with 30 checks passed, levels among them::

    figures: setup_slack_ns=0.41324 hold_slack_ns=0.05273 power_mw=68.215 cell_area_um2=2.7232e+05
    SIGNOFF PASS laurel_hrx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - d331af2
     - 58700a4
   * - verdict
     - FAIL (drc)
     - PASS
   * - setup slack (ns)
     - 0.284
     - 0.413
   * - hold slack (ns)
     - 0.036
     - 0.053
   * - power (mW)
     - 68.68
     - 68.22

The kit's extra DRC rules, the inside of the kit's memories and the
partition's inside (passed at its own level) were not checked by this run.
