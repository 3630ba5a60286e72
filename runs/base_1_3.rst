Base of release 1.3: release 1.2's function built from the RTL
==============================================================

Release 1.2 made the status counts per report as ECO 1 on the routed top of
release 1.1. This run builds the same function from the mainline RTL at
commit fe3495f, with the flow as it was, so that every power saving of
release 1.3 is measured against a layout of the same function, the same
workload and the same flow. ``make signoff`` ran in a build folder that held
nothing of earlier builds (``build/`` pointed at an empty folder), on a
loaded machine.

Verdicts
--------

Both sign-off runs gave SIGNOFF PASS (``laurel_corr`` 30 checks,
``laurel_hrx`` 31). Of the project checks, flat timing, the summed IR drop,
scan shift, the four-state run, TM2.bR, both floorplan checks, the corner
capacitance report and the count proofs passed. Layer RC and stage margins
failed, as in every release, and stay in ``signoff/pending``::

   signoff/laurel_corr.toml   pass    1698 s  SIGNOFF PASS laurel_corr: 30 passed
   signoff/laurel_hrx.toml    pass    1651 s  SIGNOFF PASS laurel_hrx: 31 passed
   flat-timing                pass     283 s  no negative setup or hold slack
   rc-correlation             FAIL       6 s  median beyond 10% or under 90% of nets within 20%
   stage-margins              FAIL      37 s  243 endpoints moved more than 0.3 ns from global route

The partition's RTL, flow and settings inputs are those of release 1.2, so
its layout and every sign-off figure repeat release 1.2's. The top is laid
out afresh from the RTL with the counts in it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (ECO top)
     - base (fe3495f)
   * - workload power, partition (typical corner)
     - 11.17 mW
     - 11.17 mW
   * - workload power, top with four partitions
     - 56.50 mW
     - 56.37 mW
   * - top's own cells and SRAMs
     - 11.82 mW
     - 11.68 mW
   * - setup slack, slow corner: partition, top, flat
     - +1.108, +0.358, +0.358 ns
     - +1.108, +0.192, +0.192 ns
   * - hold slack, fast corner: partition, top, flat
     - +0.078, +0.049, +0.049 ns
     - +0.078, +0.076, +0.076 ns
   * - placed cells: partition, top, all
     - 34,788, 17,373, 156,525
     - 34,788, 17,190, 156,342
   * - registers: partition, top
     - 5,680, 2,294
     - 5,680, 2,294
   * - clock gates: partition, top
     - 58, 51
     - 58, 51
   * - utilization: partition, top
     - 52.9%, 52.1%
     - 52.9%, 52.1%
   * - static IR drop over both levels
     - 0.87 / 0.89 mV
     - 0.87 / 0.89 mV
   * - bench simulation time, eight runs
     - 37.4 s
     - 38.5 s (loaded machine)
   * - scan chains
     - 2 x 2,840 a partition, 2 x 1,147 top
     - the same

The top's setup slack moved from +0.358 to +0.192 ns because the top was
placed and routed again from the RTL rather than patched, and the worst path
is still the partition's rebuild output into the top's rebuild adder. Hold
rose from +0.049 to +0.076 ns.

Where the power goes
--------------------

``make power-breakdown`` split sign-off's power figure of each level into the
groups below (partition at ``u_corr0``; the groups add up to sign-off's
``power_mw`` within 0.001%).

.. list-table::
   :header-rows: 1

   * - group
     - partition (mW)
     - top's own (mW)
   * - clock tree buffers
     - 2.014
     - 2.957
   * - clock gates
     - 0.106
     - 0.093
   * - register clock pins
     - 2.716
     - 2.796
   * - registers, data and output
     - 1.678
     - 0.700
   * - combinational logic
     - 1.965
     - 1.663
   * - SRAMs
     - 2.687 (reference 2.574, peak 0.113)
     - 3.463 (eight buffers, 0.433 each)
   * - leakage
     - 0.008
     - 0.006
   * - total
     - 11.174
     - 11.679

The clock network (tree buffers, gates and register clock pins) takes 43% of
the partition and 50% of the top's own power. In the partition, 397 of the
5,680 registers run on the free clock and take 2.01 mW, 286 of them with Q
toggling in under 1% of cycles. In the top, 629 of 2,294 registers run on
the free clock and take 3.20 mW, 436 of them nearly idle. The free part of
the tree (the buffers ahead of any clock gate) takes 1.53 mW in the
partition and 2.89 mW in the top. The reference memory is read in every
pass cycle (26 pJ a read), so it keeps its 2.57 mW.
