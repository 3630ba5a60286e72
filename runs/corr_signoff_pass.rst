Partition signed off
====================

``signoff run signoff/laurel_corr.toml --record`` on commit 2d306c5 gave
SIGNOFF PASS for ``laurel_corr``: 28 checks passed, and frozen, rebuilt,
levels, goals, faults and record had nothing to judge (record wrote the
first figures to ``runs/signoff.csv``).

Since the first whole run (``corr_signoff_whole.rst``) four changes went in:
the tie nets are split before placement, the core is sized for the 6% cell
growth measured on the routed runs (9% allowed), the layer RC table is
fitted on the block's own extraction, and the test cases gained the replies
that catch the mutants that had survived.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (0d500e6)
     - this run (2d306c5)
   * - verdict
     - FAIL (gatesim, mutants, record)
     - PASS
   * - setup slack, slow (ns)
     - 1.071
     - 1.049
   * - hold slack (ns)
     - 0.083
     - 0.044
   * - die (um)
     - 1418.9 x 1425.1
     - 1385.3 x 1391.0
   * - utilization, cells and macros over the core
     - 49.3%
     - 51.4%
   * - power (mW)
     - 14.28
     - 14.19
   * - IR drop
     - 0.05%
     - 0.05%
   * - mutants caught, all and control
     - not judged
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%

Report lines::

    PASS  mutants      2 of 2 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 1641 s
    SIGNOFF PASS laurel_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Left unchecked by this run, as its notes say: the inside of the kit's
memories (black boxes for drc and lvs), metal density, glitch power, and 372
of 22,122 equivalence points of the lanes' products, which rest on 20,000
random cycles instead of a proof. The hold slack of 0.044 ns is on an input
port path (``cfg_ref_data[0]``), which the top's timing of the partition
view must keep.
