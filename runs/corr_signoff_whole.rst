Partition whole sign-off run
============================

``signoff run signoff/laurel_corr.toml`` ran on the partition that ``make
gds`` built from commit 0d500e6: 50,816 cells, 867,174 um2 of cells on a core
of 1,961,537 um2. An earlier attempt on a layout from commit 427eaf9 was cut
off during drc and gave no verdict. It had found two faults, both fixed in
0d500e6: nine unread configuration data bits (the port is now 16 bits wide)
and a missing macro entry for the buffer memory, without which the top-level
bench that tests the partition could not be built.

The verdict was SIGNOFF FAIL, with 26 checks passed.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - PASS
     - lock, design, size, structure, placement, bench, grid, crossings,
       antenna, coverage, equiv, parasitics, electrical, corners, slack,
       constrained, exceptions, clocks, sdc, macros, lvs, rtl, routing,
       power, ir, drc
   * - FAIL
     - gatesim (``both_resets`` only), record
   * - ERROR
     - mutants
   * - N/A
     - frozen, rebuilt, levels, goals, faults

Figures::

    setup_slack_ns=1.0706 hold_slack_ns=0.083333 power_mw=14.278
    ir_drop_pct=0.0509 (0.611 mV) synth_cells=44469 cell_area_um2=8.6717e+05
    lines_percent=99.6 branches_percent=99.3

Cause of the failures
---------------------

The test case ``both_resets`` was regenerated with a new event type (the
``test_mode`` level) while the run was in progress. The netlist simulations
built before the change then read the new file::

    fail final/test=both_resets: fails from seed1, seed2, seed3, ones: BENCH FAIL,
    after: VECTORS event 1356 has unknown type 05

and the mutant check saw the same run pass once and fail the next time. The
other six runs passed on the synthesized and the final netlist from three
random starts and from all ones. record failed because ``runs/signoff.csv``
has no row for the partition yet.

What follows
------------

gatesim and mutants run again on the new cases, and the next whole run is
made with ``--record``. Density was not checked by drc, and the kit's
memories were taken as black boxes by drc and lvs.
