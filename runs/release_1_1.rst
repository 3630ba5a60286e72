Release 1.1
===========

Release 1.1 is commit 07039f5. It differs from release 1.0 in the flow
alone: every estimate takes each corner's capacitance, the clock nets have
capacitance values of their own, long nets are held to a 0.5 ns edge, each
partition output is buffered at its pin in the top, and the fanout that the
partition diodes add is repaired (``runs/correlation_fourth_attempt.rst``).
The RTL, testbench, outline, pin orders and power grid are those of 1.0.

It was built and judged as 1.0 was, in a fresh clone of the commit with an
empty ``build/`` (a link to an empty folder), with 4 threads for every
layout stage and 4 jobs for each sign-off run::

    make signoff SIGNOFF_RUN="signoff run -j 4 --release"
    make views
    make views-sdc-check
    make views-check
    make corner-capacitance

The run started at 19:32 and ended at 20:27 (55 minutes):
about 2 minutes for the flow of both levels from the RTL to GDS,
19 for the partition's sign-off, 24 for the top's,
6 for the project's own checks and 5 for the views and
their checks.

A first run of commit 98c3b48, the same flow, failed only the record check
of each level: the partition's workload power had fallen 2.6% and the top's
wire length 2.2% from the figures recorded for 1.0, against 2% allowed.
Commit 07039f5 records the figures of that build (``signoff run --only
placement,routing,slack,power --record`` at each level) and changes nothing
else. The run above rebuilt the same layouts: the routed DEFs of both runs
have the same SHA-256 (``077696150f337fe1...`` partition, ``ab97e358004e593f...`` top).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
     - detail
   * - ``laurel_corr``
     - SIGNOFF PASS
     - 1,147
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``laurel_hrx``
     - SIGNOFF PASS
     - 1,438
     - 31 passed, levels included; not applicable: frozen, rebuilt, faults
   * - flat-timing
     - pass
     - 273
     - 4 mode and corner sessions, worst setup +0.356 ns, hold +0.049 ns
   * - ir-hierarchy
     - pass
     - 2
     - VDD 0.87 mV, VSS 0.89 mV over both levels (0.07%)
   * - rc-correlation
     - FAIL
     - 6
     - every median within 10%; no layer reaches 90% of nets within 20%
   * - stage-margins
     - FAIL
     - 36
     - 232 endpoints moved more than 0.3 ns, none that kept its margin fails
   * - scan-shift
     - pass
     - 3
     - all 10 chains of the top, both of the partition
   * - xprop
     - pass
     - 22
     - RTL and partition netlist
   * - tm2-spacing
     - pass
     - 3
     -
   * - check-floorplan
     - pass
     - 5
     - both levels
   * - corner-capacitance
     - report
     - 8
     - long nets within 3% of sign-off's extraction at every corner
   * - ``make views``
     - pass
     - 97
     - 31 files; both levels' sign-off runs PASS and judged these layouts
   * - views-sdc-check
     - pass
     - 11
     - both levels' SDC of both modes read back with the same clocks, port
       delays and exceptions
   * - views-check
     - pass
     - 156
     - the top on the partition's views against flat timing: 12 mode,
       corner and check figures within 0.004 ns, against 0.015 ns allowed

``make signoff`` ended with exit status 2 because two of its own checks
failed, the two correlation figures that ``signoff/pending`` lists. All the
own checks read sign-off's netlists and extractions of both levels.

1.0 against 1.1
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (836550e)
     - release 1.1 (07039f5)
   * - setup slack, slow corner: partition / top / flat (ns)
     - +1.123 / +0.344 / +0.356
     - +1.108 / +0.356 / +0.356
   * - hold slack, fast corner: partition / top / flat (ns)
     - +0.063 / +0.056 / +0.056
     - +0.078 / +0.049 / +0.049
   * - placed cells: partition / top / whole
     - 33,972 / 17,020 / 152,908
     - 34,788 / 17,245 / 156,397
   * - cell area: partition / top (um2)
     - 641,367 / 288,813
     - 643,335 / 292,677
   * - wire length: partition / top (um)
     - 1,836,600 / 2,335,900
     - 1,845,509 / 2,284,291
   * - power on the workload, typical corner: partition / whole (mW)
     - 11.45 / 57.32
     - 11.17 / 56.49
   * - static IR drop over both levels, VDD / VSS (mV)
     - 1.00 / 0.92
     - 0.87 / 0.89
   * - stage margins: endpoints over 0.3 ns (gaining, losing)
     - 42 (38, 4)
     - 232 (232, 0)
   * - stage margins: mean move of the top's worst endpoints, slow / fast setup (ns)
     - +0.075 / +0.164 (flow's extraction of the top)
     - +0.267 / +0.112
   * - layer RC: medians
     - -12.8% to +7.3%
     - -7.7% to +8.1%
   * - layer RC: nets within 20%
     - 47.0% to 67.7%
     - 33.3% to 73.0%
   * - long nets' capacitance against sign-off, slow / typical / fast
     - -9.8% / +1.0% / +14.7% (partition), -9.2% / +1.7% / +15.6% (top)
     - +1.2% at every corner (partition), +2.6% (top)
   * - outputs over the fanout limit of 8
     - none (worst 8)
     - none (worst 8)
   * - bench, by sign-off's count: partition / top (s)
     - 28.5 / 26.9
     - 26.6 / 27.7
   * - mutants caught: partition / top
     - 29 of 30, 20 of 20 / 27 of 30, 16 of 20
     - 29 of 30, 20 of 20 / 27 of 30, 16 of 20
   * - wall time of the release run
     - 61 min
     - 55 min

The 1.0 figures come from ``runs/release_1_0.rst``; its stage margins and
layer RC were read at commit 5d3c749 on the same build. The long nets'
capacitance of 1.0 was measured afterwards on that build with
``flow/corner_capacitance.py`` and a global-route estimate written from its
``8_global_route.odb`` with the 1.0 table.

The long-net rule added 228 buffers to each partition (186
``sg13g2_buf_2``, 37 ``sg13g2_buf_4``, 5 resized down to ``sg13g2_buf_1``
by later repair) and 27 to the top, and the top's 284 partition outputs each
have a pin buffer. It sized up 124, 73 and 66 drivers of the partition and
85, 1,056 and 1,177 of the top after placement, after the clock-tree repair
and on the global routes. The rest of the 816 cells that each partition
gained came from the repairs, which met different slews and the fast
corner's smaller capacitance (171 hold buffers against 153).

Worst paths
-----------

From sign-off's timing facts (``build/signoff/LEVEL/timing/func/CORNER/sta.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 10 31 31

   * - level
     - corner
     - check
     - slack (ns)
     - startpoint
     - endpoint
   * - corr
     - slow
     - setup
     - 1.108
     - ``u_peak.operand_first[16]``
     - ``u_solver.cross_i_other_i[29]``
   * - corr
     - fast
     - hold
     - 0.078
     - ``bc_period[8]`` (port)
     - ``u_schedule.period[8]``
   * - top
     - slow
     - setup
     - 0.356
     - ``u_rebuild_sum.total_i[3]``
     - ``g_element[5].u_slice.u_ram.u_macro/A_DIN[19]``
   * - top
     - fast
     - hold
     - 0.049
     - ``u_reference_queue.cfg_ref_data[2]``
     - ``u_reference_queue.drained[16]`` (``SCD``, a scan link)

The top's worst setup path no longer leaves a partition: the rebuilt-sum
crossings from the ``rb_*`` pins, which limited 1.0 at +0.344 ns, keep
+1.93 ns in flat timing. The limit is now the cancellation write into a
buffer memory, which carries two hold buffers for the memory's 0.1 ns hold.

Correlation figures
-------------------

.. list-table:: Layer RC, release 1.1
   :header-rows: 1

   * - level
     - layer
     - nets
     - median error
     - within 20%
   * - ``laurel_corr``
     - Metal2 / Metal3 / Metal4 / Metal5
     - 9 / 145 / 603 / 581
     - -5.6% / -2.3% / -7.7% / -7.3%
     - 33.3% / 59.3% / 66.0% / 64.0%
   * - ``laurel_hrx``
     - Metal2 / Metal3 / Metal4 / Metal5
     - 76 / 903 / 252 / 1,481
     - +8.1% / -1.0% / -4.6% / -6.3%
     - 60.5% / 43.3% / 73.0% / 47.8%

Every median now lies within 10%; no layer reaches 90% of its nets within
20%. Of the 232 endpoints that moved more than 0.3 ns, all gained slack and
all are at the slow corner: 229 in the top (122 buffer-memory data pins, 90
reset pins, 10 register inputs, 4 partition reset pins) and 3 register
inputs of the partition. No fast endpoint moved more than 0.3 ns (14 in
1.0), and no endpoint lost more than 0.3 ns (4 in 1.0). On the flow's own
extraction the same layouts give 78 (``runs/correlation_fourth_attempt.rst``);
sign-off's extraction of the top's slow paths gives them another 0.06 ns on
average. The estimate at the slow corner is now pessimistic on the top's
long paths, as the record explains, and both figures stay in
``signoff/pending``.

Pictures
--------

``runs/hrx_routed.png`` and ``runs/corr_routed.png`` are the routed top and
partition of this run (``11_finish.def``, scaled down).

Not run
-------

The DRC with the kit's extra rules was not run on this layout (it takes
about four hours on one thread, ``make extra-rules-drc``). The ``make ci`` of
commit 98c3b48, whose flow equals this commit's, passed in a fresh clone
before the release run.
