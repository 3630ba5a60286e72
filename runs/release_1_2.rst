Release 1.2
===========

Release 1.2 is commit 71c428c. It is release 1.1 (commit 07039f5) with
ECO 1, which changes the four status counts to one report interval each,
with a stop at 65,535 (specification, section ECO 1). The RTL, model and
testbench changes are the patch set in ``eco/eco1``, and the layout change
is ``flow/eco1.tcl`` on the top's routed database before fill. The frozen
flow rebuilds release 1.1's layouts of both levels, on which the ECO starts.

It was built and judged as 1.1 was, in a fresh clone of the commit with an
empty ``build/`` (a link to an empty folder), with 4 threads for every
layout stage and 4 jobs for each sign-off run::

    make signoff SIGNOFF_RUN="signoff run -j 4 --release"
    make views
    make views-sdc-check
    make views-check

The run started at 22:56 and ended at 00:22 (86 minutes):
about 2 minutes for both levels from the RTL to GDS and for ECO 1 (its
synthesis, layout stage, fill and GDS), 19 for the partition's sign-off, 24
for the base top's, 26 for the ECO top's, 9 for the project's own checks and
5 for the views and their checks. The routed DEFs of the base
levels have the SHA-256 of release 1.1 (``077696150f337fe1...`` partition,
``ab97e358004e593f...`` top), and the ECO top's is ``db5e889a7b7fc258...``,
the DEF of the first ECO runs (``runs/eco1.rst``) and of the copy that the
extra-rules DRC below reads.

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
     - 1,150
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``laurel_hrx``, the base top
     - SIGNOFF PASS
     - 1,442
     - 31 passed, levels included; not applicable: frozen, rebuilt, faults
   * - ``laurel_hrx_eco1``, the ECO top
     - SIGNOFF PASS
     - 1,550
     - 32 passed, levels, frozen and goals included; not applicable:
       rebuilt, faults
   * - rc-correlation, base layouts
     - FAIL
     - 7
     - every median within 10%; no layer reaches 90% of nets within 20%
   * - stage-margins, base layouts
     - FAIL
     - 43
     - 232 endpoints moved more than 0.3 ns, none that kept its margin fails
   * - corner-capacitance, base layouts
     - report
     - 8
     - long nets within 3% of sign-off's extraction at every corner
   * - check-floorplan, placed base layouts of both levels
     - pass
     - 6
     -
   * - eco1-proofs
     - pass
     - 1
     - both proofs of the counts' stops and cuts
   * - eco1-checks, on the ECO top
     - pass
     - 497
     - 10 of 10: scan-shift, xprop, tm2-spacing, flat-timing, ir-hierarchy,
       check-floorplan-top, and the faulty twins of xprop, tm2-spacing,
       flat-timing and check-floorplan-top
   * - ``make views``
     - pass
     - 113
     - 31 files; the partition's and the ECO top's sign-off runs PASS and
       judged these layouts (DEF and GDS equal)
   * - views-sdc-check
     - pass
     - 12
     - both levels' SDC of both modes read back with the same clocks, port
       delays and exceptions
   * - views-check
     - pass
     - 174
     - the ECO top on the partition's views against flat timing: 12 mode,
       corner and check figures within 0.004 ns, against 0.015 ns allowed

``make signoff`` ended with exit status 2 because two of its own checks
failed, the two correlation figures that ``signoff/pending`` lists. They and
the corner capacitance judge the flow's global-route estimate, which the ECO
does not use, so they read the base layouts, which are release 1.1's.

ECO 1 against its goals
-----------------------

From the ECO top's sign-off run:

    PASS  frozen       6 of 6 items passed
    PASS  goals        4 of 4 items passed
    figures: cells_added=128 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=309

.. list-table::
   :header-rows: 1

   * - figure
     - estimate (specification)
     - goal
     - release 1.2
   * - cells added
     - 124
     - 140 at most
     - 128
   * - cells removed, resized, moved
     - 0
     - frozen placement
     - 0, 0, 0
   * - nets rerouted
     - 277
     - 350 at most
     - 309
   * - ports, pins, pin order, outline, clock tree
     - unchanged
     - frozen
     - unchanged

The bench of the patched copy took 37.4 s of simulation for its eight runs,
against 25.8 s for the base top's seven, and passed with no note. Its
coverage was 99.6% of lines and 98.9% of branches, and its mutants 27 of 30
and 16 of 20 in control logic, the survivors being those of release 1.1.

The rows of ``laurel_hrx_eco1`` in ``runs/signoff.csv`` were recorded by the
first whole sign-off run of the ECO top (``runs/eco1.rst``), on the same
layout and patched copy. The release run's record check compared against
them and passed, and its 14 recorded figures equal them to every recorded
digit, so the rows stand for the release.

1.1 against 1.2
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (07039f5)
     - release 1.2 (71c428c)
   * - setup slack, slow corner: partition / top / flat (ns)
     - +1.108 / +0.356 / +0.356
     - +1.108 / +0.358 / +0.358
   * - hold slack, fast corner: partition / top / flat (ns)
     - +0.078 / +0.049 / +0.049
     - +0.078 / +0.049 / +0.049
   * - placed cells: partition / top / all
     - 34,788 / 17,245 / 156,397
     - 34,788 / 17,373 / 156,525
   * - cell area of the top (um2)
     - 292,677
     - 294,120
   * - utilization: partition / top
     - 52.9% / 52.1%
     - 52.9% / 52.1%
   * - power on the workload: partition / all (mW)
     - 11.17 / 56.49
     - 11.17 / 56.50
   * - static IR drop over both levels: VDD / VSS (mV)
     - 0.87 / 0.89
     - 0.87 / 0.89
   * - bench simulation of the top (s)
     - 27.7
     - 25.8 base, 37.4 patched copy
   * - wall time of the release run (min)
     - 55
     - 86, with the ECO and its sign-off run

Extra-rules DRC of the ECO top
------------------------------

``make extra-rules-drc`` copied the ECO top of the first ECO runs (DEF
SHA-256 ``db5e889a7b7fc258...``, the release's) and the partition's GDS at
22:04 and ran sign-off's DRC with the kit's extra rules on one thread beside
the release run. Sign-off held the GDS to the database and started the
kit's ``sg13g2_maximal.drc`` in KLayout on the flat top at 22:04.

The extra rules ran to the end at 01:49, after 13,501 s (3 hours 45
minutes) on one thread, with 7.1 GB of memory at the peak. All 292 rules of
the run gave no marker, and its report (``extra.lyrdb``) holds 272 rule
categories and no item, as on release 1.0. From the deck's log::

    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 13501.46 seconds

The same sign-off run then ran the well and front-end decks, and ended at
02:03 after 14,567 s with its drc check passed (the partition and the
buffer SRAMs are black boxes there, the partition having passed its own
run, and density is left out)::

    PASS  drc          3 of 3 items passed, 14567 s
    SIGNOFF PARTIAL laurel_hrx_extra_rules (not signed off): 1 passed; not run: lock, design, ...

PARTIAL only says that ``--only drc`` left the other checks out, which the
release run passed on the same layout.

What was not run
----------------

The base top's own project checks (flat timing, scan shift, the four-state
run, TM2.bR, IR) were not run on the base top in this run, because the
ECO top is the one handed off and the checks ran on it. The mutants of the
patched copy ran in the ECO top's sign-off run, not in CI.
