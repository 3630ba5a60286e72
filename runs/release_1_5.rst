Release 1.5
===========

Release 1.5 is commit 8c2536c. It respins both levels of release 1.4 with
ECO 2 folded into the RTL, the partition's area recovered and both outlines
derived again, so that the top die is 6.6% smaller with no change of
function (specification, sections Area recovery and Floorplan).

Release run
-----------

A fresh clone of 8c2536c with an empty ``build/`` ran::

    make signoff SIGNOFF_RUN="signoff run -j 4 --release"

in 75 minutes (4,511 s). It rebuilt both levels from the RTL to GDS, signed
off each configuration with the release bars, and ran every project check
with its faulty twin. The rebuilt layouts equal the frozen checksums
(``release-check``), so they are the working build's layouts (run record
Working build of release 1.5). The summary::

    signoff/laurel_corr.toml   pass    1190 s  SIGNOFF PASS laurel_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff/laurel_hrx.toml    pass    1713 s  SIGNOFF PASS laurel_hrx: 31 passed; not applicable: frozen, rebuilt, faults
    flat-timing                pass     256 s  flat_timing: PASS: 4 mode/corner sessions, no negative setup or hold slack
    ir-hierarchy               pass       3 s  ir_hierarchy: PASS: 2 supply nets within 2.5% (30 mV) over both levels
    rc-correlation             FAIL       6 s  rc_correlation: FAIL: median beyond 10% or under 90% of nets within 20% ...
    stage-margins              FAIL      35 s  stage_margins: FAIL: 247 endpoints moved more than 0.3 ns from global route, 0 kept the margin there
    scan-shift                 pass       4 s  scan-shift laurel_hrx: PASS in 2 s
    xprop                      pass      33 s  xprop laurel_corr netlist: PASS in 17 s
    tm2-spacing                pass       5 s  tm2_spacing: PASS, no TopMetal2
    check-floorplan            pass       8 s
    check-floorplan-top        pass      23 s
    corner-capacitance         pass       9 s
    count-proofs               pass       2 s
    gating-compare             pass     201 s  compare: PASS
    power-sum                  pass     442 s  power_sum: PASS: the summed workload power is 46.640 mW, 1.360 mW under the limit of 48.0 mW
    xprop-bad, tm2-spacing-bad, flat-timing-bad, check-floorplan-top-bad, power-sum-bad   pass
    respin-compare             pass     102 s  respin-compare: PASS
    respin-compare-bad         pass     158 s  respin-compare-bad: PASS, both faulty twins fail
    respin-compare-masked      pass     105 s
    respin-table-bad           pass       0 s
    release-check              pass      16 s  release_check: PASS: 2 DEFs, the hierarchy and 39 layers equal flow/frozen/release_1_5.sha256
    release-check-bad          pass      15 s
    signoff: 2 of 26 steps failed

Both levels pass sign-off with the release bars, and every project check
passes except the two correlation checks, which stay in ``signoff/pending``.
Sign-off notes that the top's bench took 49 s against its 40 s.

Correlation
-----------

The layer RC table was last fitted on release 1.4's layouts, and the check
says so (``layer table fitted on another layout``). On the new layouts:

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - nets over 200 um
     - median error
     - within 20%
   * - ``laurel_corr``
     - Metal2 / Metal3 / Metal4 / Metal5
     - 15 / 130 / 654 / 579
     - -22.6% / -11.8% / -4.7% / -9.7%
     - 33.3% / 47.7% / 67.1% / 63.0%
   * - ``laurel_hrx``
     - Metal2 / Metal3 / Metal4 / Metal5
     - 60 / 949 / 302 / 1466
     - +3.5% / -2.8% / -10.1% / -7.4%
     - 73.3% / 44.4% / 65.6% / 47.3%

Of the worst endpoints at global route, 247 move by more than 0.3 ns to
sign-off (235 in release 1.4), all at the top, and none that kept its margin
fails sign-off. The partition's endpoints all stay within 0.3 ns.

Figures against release 1.4
---------------------------

The table of the run record Working build of release 1.5 holds for the
release, because the layouts are the same. In short, release 1.4 (ECO top)
against 1.5: top die 13,133,716 against 12,261,537 um2, partition die
1,455,584 against 1,342,420 um2, placed cells without spares 157,025
against 138,657, setup slack of the top and flat +0.327 against +0.306 ns,
hold +0.039 against +0.055 ns, workload power 47.08 against 46.51 mW by
sign-off, IR drop over both levels 0.95 against 0.85 mV, make signoff 122
minutes (with ECO 2) against 75 minutes.

Area by unit
------------

``make unit-sizes`` and ``make area-breakdown`` on the release build (with
the frozen-cell figures of area.mk as of commit 63649a6) give each partition
unit's area against release 1.4's (run record Area of release 1.4). The
outline rule, run on the measured areas, gives the partition's die again
and a top die one site narrower (4936.32 um), inside the frozen one.

.. list-table:: Partition units, um2
   :header-rows: 1

   * - unit
     - scan-ready 1.4
     - scan-ready 1.5
     - routed 1.4
     - routed 1.5
   * - amplitude solver
     - 87,597
     - 48,368
     - 92,279
     - 50,494
   * - lanes
     - 71,583
     - 70,405
     - 74,899
     - 73,567
   * - trackers
     - 84,069
     - 83,983
     - 90,829
     - 90,538
   * - despreader and history
     - 94,403
     - 88,884
     - 100,678
     - 95,154
   * - candidate banks
     - 107,228
     - 100,575
     - 120,169
     - 111,924
   * - rebuild
     - 51,652
     - 49,980
     - 56,082
     - 54,557
   * - configuration
     - 38,318
     - 38,340
     - 41,852
     - 41,953
   * - readout, peak memory control, schedule, reference control, sums
     - 60,282
     - 60,744
     - 69,429
     - 70,345
   * - total, spares included when routed
     - 595,145
     - 541,294
     - 652,827
     - 595,455

The solver lost 39,229 um2 scan-ready and the banks, history, lanes and
rebuild 15,022 um2 between them. The growth from scan-ready to routed is
10.0% in the partition and 31.3% in the top, against the rule's 8% and 24%,
so the routed utilizations lie above the targets but inside the bands.

Hand-off views
--------------

In the same build, ``make views``, ``make views-sdc-check`` and ``make
views-check`` passed. The views check, with the flat pin slacks taken from
the worst path through each pin (run record Views check of release 1.4),
found every endpoint within 0.006 ns of flat timing::

    mode/corner            check endpoints  flat WNS  views WNS    diff worst diff  over  worst endpoint
    func_slow_1p08V_125C   setup      6138     0.306      0.306  +0.000     -0.005     0  u_corr2/bc_pass1_on
    func_fast_1p32V_m40C   hold       6132     0.055      0.055  +0.000     -0.001     0  u_range_bearing.response[5]$_DFF_P_/D
    views_check: PASS: 12 mode, corner and check figures within 0.015 ns at every endpoint

Not yet run
-----------

``make extra-rules-drc`` on the new top (about four hours on one core) was
not run. The release run's ``drc`` checks of both levels, without the kit's
extra rules, passed.
