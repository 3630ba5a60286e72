Release 1.3
===========

Release 1.3 is commit a0d1021. It has release 1.2's function, with the status
counts per report in the RTL, model and testbench (the base, run record Base
of release 1.3), and the clock gates, the pass-read skip and the held inputs
of the power recovery (run record Power recovery of release 1.3).

It was built and judged in a fresh clone of the commit with an empty
``build/`` (a link to an empty folder), with 4 threads for every layout stage
and 4 jobs for each sign-off run::

    make signoff SIGNOFF_RUN="signoff run -j 4 --release"
    make views
    make views-sdc-check
    make views-check

The run started at 05:06 and ``make signoff`` ended at 06:19: about 2
minutes for both levels from the RTL to GDS, 23 for the partition's
sign-off, 30 for the top's, and 18 for the project's own checks, of which
the summed power took 9 and the comparison with the base 2.5. The routed
DEFs have the SHA-256 ``1548884ecd370f73...`` (partition) and
``6dc75c99d4f521d0...`` (top), the same as the combined build of the power
recovery, whose sign-off figures ``runs/signoff.csv`` holds. A DRC with the
kit's extra rules (``make extra-rules-drc``) was started on that build's copy
of the same top beside the run.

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
     - 1,381
     - 30 passed, goals included (power 8.579 mW, at most 9.58); not
       applicable: frozen, rebuilt, levels, faults
   * - ``laurel_hrx``
     - SIGNOFF PASS
     - 1,810
     - 31 passed, levels and goals included (power 43.275 mW, at most 48;
       600 cycles a set); not applicable: frozen, rebuilt, faults
   * - flat-timing
     - pass
     - 293
     - no negative setup or hold slack in four mode and corner sessions
   * - ir-hierarchy
     - pass
     - 3
     - 0.78 and 0.80 mV over both levels
   * - rc-correlation
     - FAIL
     - 5
     - medians -13.9% to +7.0% (partition Metal2 beyond 10%), 47.9% to
       75.7% of a layer's nets within 20%
   * - stage-margins
     - FAIL
     - 34
     - 184 endpoints moved more than 0.3 ns, none that kept its margin fails
   * - scan-shift, xprop, tm2-spacing
     - pass
     - 28
     - 10 chains shift exactly; no unknown control output after reset
   * - check-floorplan, check-floorplan-top
     - pass
     - 26
     - utilization 51.2% placed (partition), 52.1% final (top)
   * - corner-capacitance, count-proofs
     - pass
     - 9
     -
   * - gating-compare
     - pass
     - 154
     - 16 runs, every partition port, memory pin and report output equal to
       the ungated base in every cycle
   * - power-sum
     - pass
     - 524
     - 43.416 mW summed, 4.584 mW under 48.0 mW

The two failures are the correlation misses that ``signoff/pending`` lists.

The top's bench took 47 s of simulation for its eight runs in the top's
sign-off run, over sign-off's budget of 40 s, which gave a note and no
failure, and the partition's sign-off run of the same bench took 32.5 s. The
same top bench took 38.5 s in the base's run and 42.1 s in the combined
build's, both on a loaded machine, and run alone one after another it took
about 10% longer than the base. The miss stands in ``signoff/pending``.

Power
-----

.. list-table:: Workload power at the typical corner, mW
   :header-rows: 1

   * - figure
     - release 1.2
     - base
     - release 1.3
   * - partition, sign-off (``u_corr0``)
     - 11.174
     - 11.174
     - 8.579
   * - top's own cells and SRAMs
     - 11.798
     - 11.678
     - 8.957
   * - top's power figure, sign-off
     - 56.494
     - 56.374
     - 43.275
   * - summed over ``u_corr0`` to ``u_corr3`` and the top (``power-sum``)
     - 57.025
     - 56.905
     - 43.416
   * - the four copies measured
     - 11.174 to 11.431
     - 11.174 to 11.431
     - 8.579, 8.633, 8.600, 8.647

Sign-off counts each copy at ``u_corr0``'s figure, and ``u_corr0`` draws the
least of the four in every build, so the summed figure is 0.1 to 0.5 mW above
sign-off's.

.. list-table:: Groups, base against release 1.3, mW (``make power-breakdown``)
   :header-rows: 1

   * - group
     - partition base
     - partition 1.3
     - top base
     - top 1.3
   * - clock tree buffers
     - 2.014
     - 1.575
     - 2.957
     - 2.458
   * - clock gates
     - 0.106
     - 0.134
     - 0.093
     - 0.138
   * - register clock pins
     - 2.716
     - 1.516
     - 2.796
     - 0.861
   * - registers, data and output
     - 1.678
     - 1.427
     - 0.700
     - 0.625
   * - combinational logic
     - 1.965
     - 1.686
     - 1.663
     - 1.416
   * - SRAMs
     - 2.687
     - 2.233
     - 3.463
     - 3.454
   * - leakage
     - 0.008
     - 0.008
     - 0.006
     - 0.006
   * - total
     - 11.174
     - 8.579
     - 11.678
     - 8.957

.. list-table:: Savings against the estimates made before the first layout, mW
   :header-rows: 1

   * - change
     - estimate
     - measured
   * - partition gates (clock tree, gates, registers and logic)
     - 1.17
     - 2.14
   * - partition reference reads of a pass that is off
     - 0.38
     - 0.38
   * - partition peak memory
     -
     - 0.08
   * - top gates
     - 1.99
     - 2.72
   * - receiver, sign-off's figure
     - 4 x 1.55 + 1.99 = 8.19
     - 13.10

The gates saved more than estimated because the estimate left out the tree
ahead of the gates, which lost 0.44 mW in the partition and 0.50 mW in the
top, and the logic behind registers whose inputs are now held still. The
peak memory's saving was not planned: its inputs move less with the held
slot index.

Timing and size
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - base
     - release 1.3
   * - setup slack, slow corner: partition, top, flat
     - +1.108, +0.358, +0.358 ns
     - +1.108, +0.192, +0.192 ns
     - +1.177, +0.330, +0.330 ns
   * - hold slack, fast corner: partition, top, flat
     - +0.078, +0.049, +0.049 ns
     - +0.078, +0.076, +0.076 ns
     - +0.057, +0.091, +0.083 ns
   * - placed cells: partition, top, all
     - 34,788, 17,373, 156,525
     - 34,788, 17,190, 156,342
     - 34,713, 16,516, 155,368
   * - registers: partition, top
     - 5,680, 2,294
     - 5,680, 2,294
     - 5,685, 2,298
   * - clock gates: partition, top
     - 58, 51
     - 58, 51
     - 68, 73
   * - utilization: partition, top (sign-off)
     - 52.9%, 52.1%
     - 52.9%, 52.1%
     - 53.0%, 52.1%
   * - static IR drop over both levels
     - 0.87 / 0.89 mV
     - 0.87 / 0.89 mV
     - 0.78 / 0.80 mV
   * - scan chains: partition, top
     - 2 x 2,840, 2 x 1,147
     - 2 x 2,840, 2 x 1,147
     - 2,842 and 2,843, 2 x 1,149
   * - bench simulation, eight runs (top's run)
     - 37.4 s
     - 38.5 s
     - 47.1 s
   * - wall time of the release run
     - 86 min
     -
     - 73 min to the end of ``make signoff``

The partition gave up no setup slack for power (+0.069 ns) and 0.021 ns of
hold slack. The top has 0.028 ns less setup slack than release 1.2's ECO top
and 0.138 ns more than the base, which was laid out from the same flow. The
registers grew by five a partition (the slot index) and four in the top
(the broadcast's capture flag and the decoder gate's history), which
lengthens the chains to the figures above.

Mutants and coverage
--------------------

The partition's draw caught 28 of 30 and 19 of 20 in control logic, and the
top's 26 of 30 and 15 of 20, both above the bars. Lines and branches were
covered at 100% and 97.6% in the partition and 99.6% and 98.1% in the top.
Four survivors lie in the new enable logic or in registers that moved behind
a gate. Three are answered by proofs (``make mutant-proofs``: the tracker's
update enable, the decoder gate's history and the slot gate's enable). The
fourth, the limit compare of a pass-2 tracker under the decision gate, can
change a status readout in a case that no committed case has, and
``make mutant-weaknesses`` shows it (checks guide, Mutant survivors). The
partition's survivor 95 (``above_previous`` of a pass-1 tracker stuck at 1)
is in unchanged logic whose clock moved behind the decision gate. A bounded
check after the release run showed that it changes the tracker's outputs
when a pending candidate's next sum falls but stays above the threshold,
which no committed case does, and ``make mutant-weaknesses`` runs it too.
The other survivors are release 1.2's.

Views
-----

``make views`` wrote the views of both levels from the release layouts, and
``make views-sdc-check`` and ``make views-check`` passed. The views check
timed the top flat and with the partition's model in both modes at the three
corners, and every endpoint agreed within 4 ps (setup +0.330 ns at the slow
corner, hold +0.091 ns at the fast corner, about 6,040 endpoints a row).

Extra-rules DRC
---------------

``make extra-rules-drc`` started at 04:43 on the combined build's copy of the
top (DEF SHA-256 ``6dc75c99d4f521d0...``, the release layout) and was still
in the kit's maximal deck, on one thread, at 08:32, when the session that ran
it ended and stopped it. Release 1.2's run of the same deck took 3 h 45 min,
so no verdict of release 1.3's top with the extra rules is recorded. The
release run's own drc check of both levels (the kit's decks without the
extra rules) passed.
