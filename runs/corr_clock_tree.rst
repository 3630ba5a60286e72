Partition clock tree
====================

The partition ``laurel_corr`` clocks 7,322 registers, 113 clock gates and two
SRAMs from ``core_clk``. Its tree is built by ``flow/clock_tree.tcl`` with
leaf clusters of at most 8 sinks, so that the tree keeps IHP's fanout limit
of 8.

Cause
-----

With a buffer distance of 160 um (the least the router takes is 40 rows,
151 um) the builder strung repeaters along the trunk. The tree came out 21
levels deep with 2.6 to 2.8 ns of latency. The tool notes for the router say
that it needs no buffer distance on IHP, and a run without one confirmed it.

Fix
---

The buffer distance was dropped. The skew bound of 0.15 ns stays, so that
the builder does not spend skew on timing. Both runs read the same placed
checkpoint (commit 680c198 with uncommitted flow changes).

.. list-table::
   :header-rows: 1

   * - Run
     - Levels
     - Buffers
     - Latency (ns)
     - Setup WNS, slow (ns)
     - Hold WNS before repair (ns)
   * - distance 160 um
     - 21
     - 1,950
     - 2.59 to 2.76
     - 0.372
     - -0.469
   * - no distance
     - 8
     - 1,333
     - 1.48 to 1.67
     - 0.496
     - -0.477

Report lines of the kept run::

    [INFO CTS-0017]     Max level of the clock tree: 8.
    [INFO CTS-0901]  Latency 1481.1 - 1672.6 ps, skew 191.6 ps, largest slew at a register 100.9 ps

Memories on the register tree
-----------------------------

Disconnecting the SRAM clock pins before the tree and hanging them on a leaf
afterwards was tried first. It failed on a later netlist, where every leaf
of the ungated branch already drove 8 registers, and where it worked the
SRAM was clocked 0.15 ns after the registers through 250 um of leaf wire.
Left connected, the builder puts each SRAM on a leaf of the register tree,
so the stage now only checks that each SRAM clock arrives within 3% of the
period of the registers' mean. The last partition run (commit 427eaf9 with
uncommitted RTL and flow changes) read::

    clock_tree: u_peak.u_ram.u_macro at slow_1p08V_125C is -0.150 ns from the mean of the core_clk registers, 1.573 ns
    clock_tree: u_peak.u_ram.u_macro at fast_1p32V_m40C is -0.056 ns from the mean of the core_clk registers, 0.758 ns

Not checked
-----------

The check of the SRAM arrival was not run on a bad input. The scan enable
tree left by placement repair keeps the fanout limit but is 12 to 16 levels
deep; it was not rebuilt as a balanced tree.
