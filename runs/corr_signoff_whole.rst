Partition whole sign-off run
============================

The whole sign-off of ``laurel_corr`` (``make corr-signoff``) was started
on the partition routed at commit 427eaf9, with uncommitted RTL and flow
changes: 50,018 cells, 865,594 um2 of cells on a core of 1,955,578 um2. That
layout predates the memory hold margin in every stage and the repair after
routing, and its flow figures were 1.026 ns of setup slack at the slow
corner and 0.034 ns of hold slack at the fast one.

The drc check had not ended when this record was written, so the run has no
verdict yet. The checks that had reported:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, design, size, grid, antenna, crossings, equiv, placement,
       parasitics, electrical, corners, slack, macros, exceptions, clocks,
       constrained, sdc, routing, rtl, lvs
   * - FAIL
     - structure (9 unread inputs, ``cfg_data[16]`` to ``cfg_data[24]``)
   * - ERROR
     - bench, coverage, mutants, gatesim, power, ir
   * - N/A
     - frozen, rebuilt

Every ERROR has one cause: the partition's bench is the top's, which needs
the 512x32 buffer memory, and ``signoff/laurel_corr.toml`` names no
``[[macro]]`` for it::

    %Error-MODMISSING: rtl/common/laurel_sram_512x32.sv:14:3: Cannot find file containing module: 'RM_IHPSG13_1P_512x32_c2_bm_bist'

Neither the missing macro entry nor the unread inputs was changed here.
