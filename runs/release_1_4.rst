Release 1.4
===========

Release 1.4 is commit 99337eb. It has release 1.3's function with spare
cells in both levels (run record Base of release 1.4), a top frozen by its
checksums, and ECO 2 on that top as a metal-only change (run record ECO 2).
The ECO top is the one handed off.

It was built and judged in a fresh clone of the commit with an empty
``build/`` (a link to an empty folder), with 4 threads for every layout stage
and 4 jobs for each sign-off run::

    make signoff SIGNOFF_RUN="signoff run -j 4 --release"
    make views
    make views-sdc-check
    make views-check

The run started at 11:46 and ``make signoff`` ended at 13:47, after 7,297 s:
about 6 minutes for both levels from the RTL to GDS, the base check and ECO
2, 26 minutes for the partition's sign-off, 35 for the base top's, 34 for
the ECO top's and 23 for the project's own checks. The machine also ran the
extra-rules DRC and, for 22 minutes, CI. The routed DEFs have the SHA-256
``8d3c4564a3dffd03...`` (partition), ``f525205060492cb0...`` (base top, equal
to ``flow/frozen/base_1_4.sha256``) and ``b732305610c18bf6...`` (ECO top),
the same as the session's build on which the extra-rules DRC ran.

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
     - 1,582
     - 30 passed, goals and record included (power 9.416 mW, at most
       9.58); not applicable: frozen, rebuilt, levels, faults
   * - ``laurel_hrx`` (base)
     - SIGNOFF PASS
     - 2,077
     - 31 passed, levels and goals included (power 47.078 mW, at most 48;
       600 cycles a set); not applicable: frozen, rebuilt, faults
   * - ``laurel_hrx_eco2``
     - SIGNOFF PASS
     - 2,043
     - 32 passed: frozen (ports, pins, pin order, outline, placement, base
       layers, clock tree, Via4 to TopMetal2), equivalence with the
       resynthesized patched RTL, goals (0 cells added, removed, moved or
       resized, 82 nets rerouted against 100, 47.080 mW); not applicable:
       rebuilt, faults
   * - base-check
     - pass
     - 19
     - the rebuilt base's DEF, hierarchy and 39 GDS layers equal the frozen
       ones (also run before the ECO was built)
   * - eco2-layers
     - pass
     - 42
     - hierarchy and placements equal, 32 of 39 layers equal, 7 changed, all
       on Metal1 to Metal4 and Via1 to Via3
   * - eco2-proof, eco2-plan-bad
     - pass
     - 5
     - the drop count's proof on the patched decoder; the plan's comparison
       fails on a register that loads only at absent-user headers
   * - eco2-checks (ECO top)
     - pass
     - 1,071
     - scan shift (10 chains), four-state run, TM2.bR, flat timing, IR over
       both levels, floorplan of the top, summed power (47.219 mW), each
       with its faulty twin failing
   * - count-proofs, gating-compare, check-floorplan, corner-capacitance
     - pass
     - 201
     - 16 runs of the RTL agree with the ungated base
   * - rc-correlation
     - FAIL
     - 7
     - medians -9.7% to +4.1%, 44.2% to 75.0% of a layer's nets within 20%
       (``signoff/pending``)
   * - stage-margins
     - FAIL
     - 47
     - 235 endpoints move more than 0.3 ns from global route, none that
       kept its margin fails sign-off (``signoff/pending``)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - base of 1.4
     - ECO 2 (handed off)
   * - setup slack, slow corner: partition, top, flat
     - +1.177, +0.330, +0.330 ns
     - +1.351, +0.327, +0.327 ns
     - +1.351, +0.327, +0.327 ns
   * - hold slack, fast corner: partition, top, flat
     - +0.057, +0.091, +0.083 ns
     - +0.056, +0.039, +0.039 ns
     - +0.056, +0.039, +0.039 ns
   * - placed cells without spares: partition, top
     - 34,713, 16,516
     - 34,878, 17,513
     - 34,878, 17,513
   * - spare cells: partition, top (used)
     - none
     - 350, 336
     - 350, 336 (12 used)
   * - registers: partition, top
     - 5,685, 2,298
     - 5,685, 2,298 and 50, 48 spare
     - 5,685, 2,299 and 50, 47 spare
   * - utilization, routed: partition, top
     - 53.0%, 52.1%
     - 53.6%, 52.2%
     - 53.6%, 52.2%
   * - power by sign-off: partition, receiver
     - 8.579, 43.275 mW
     - 9.416, 47.078 mW
     - 9.416, 47.080 mW
   * - power summed over four copies and the top
     - 43.416 mW
     - 47.218 mW
     - 47.219 mW
   * - static IR drop over both levels
     - 0.80 mV
     - 0.95 mV
     - 0.95 mV
   * - nets rerouted, masks changed
     - 
     - 
     - 82; Metal1 to Metal4 and Via1 to Via3
   * - bench simulation: partition, top
     - 32.5, 47.1 s
     - 44, 56 s (nine runs)
     - 58 s (ten runs on the copy)
   * - make signoff, wall time
     - 73 min
     - 
     - 122 min with the ECO and its sign-off

The bench figures are sign-off's notes in this run, on a machine that also
ran the extra-rules DRC and CI. Each is over sign-off's 40 s budget, which
sign-off notes without failing (``signoff/pending``, bench_time).

Views
-----

``make views`` (123 s) wrote both levels' views, the top's from the ECO top
and its sign-off run, and ``make views-sdc-check`` passed (both modes, the
project's clocks, port delays and exceptions, no unmatched name).

``make views-check`` failed. The worst slack agrees in every mode and corner
(flat and views +0.327 ns setup and +0.039 ns hold), but three endpoints at
the slow and typical corners and six at the fast corner differ by more than
its 0.015 ns, all of them inputs of ``u_corr1`` (``pk_req``, ``cfg_valid``,
``cfg_ref_valid``) with about 6 ns of setup slack, where the partition's
timing model is up to 0.097 ns more pessimistic than flat timing::

   mode/corner            check endpoints  flat WNS  views WNS    diff worst diff  over  worst endpoint
   func_slow_1p08V_125C   setup      6136     0.327      0.327  +0.000     -0.097     3  u_corr1/pk_req
   func_typ_1p20V_25C     setup      6136     2.037      2.037  +0.000     -0.061     3  u_corr1/cfg_ref_valid
   func_fast_1p32V_m40C   setup      6136     2.574      2.574  +0.000     -0.040     6  u_corr1/cfg_ref_valid
   views_check: FAIL: 6 differences beyond 0.015 ns or gaps between the views and flat timing

The same check on the base top's views, in the session's build, gave the
same three endpoints and the same differences, so the difference comes with
the respin's layout and not with ECO 2. The other three copies' pins agree,
so the top's side of ``u_corr1`` (the drive and wire of those three nets)
is the likely cause, which is not yet diagnosed. Release 1.3 had every
endpoint within 0.004 ns. The miss stands in ``signoff/pending``
(views_check).

The miss was later traced to the check's flat figure at the partition pins,
not to the views, and the check was mended (run record Views check of
release 1.4).

Extra-rules DRC
---------------

``make extra-rules-drc`` ran on this session's copy of the ECO top (DEF
SHA-256 ``b732305610c18bf6...``, the same as the release run's), started at
09:58 before the release run and beside it, on one thread. The kit's
maximal deck reported no error from any of its 292 rules in 13,665 s with
7.0 GB; the well and
front-end decks followed, and the check ended at 14:05 with drc PASS, 3 of 3
items, in 14,814 s::

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 13665.28 seconds
   PASS  drc          3 of 3 items passed, 14814 s
   SIGNOFF PARTIAL laurel_hrx_extra_rules (not signed off): 1 passed; not run: ...

The verdict is PARTIAL only because the run is ``--only drc``. The partition
and the SRAMs are black boxes there (the partition's DRC is its own sign-off
run's), and density is not checked.

Not run
-------

``make ci`` passed on the release commit in a fresh clone with an empty HOME
and CI=true (1,302 s, on a loaded machine). The top's sign-off was not repeated on the base's first
layout after the partition's record run (``runs/base_1_4.rst``); the release
run covers both.
