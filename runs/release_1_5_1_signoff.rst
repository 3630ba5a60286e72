Release sign-off of 1.5.1 with the 16-user decoder
===================================================

The release run of 1.5.1 (2044dc7) signed off the partition, but the top
failed sign-off's ``record`` check on release 1.5's figures, and the release
run against the recorded figures was stopped unfinished. The configuration
decoder also applied the rule for users 12 to 15 whatever the user count:
with ``LANES`` = 4 it queued none of the 16 payload words of a reference
packet for users 12 to 15 and did not count a write to an undefined address
in 0x1C0 to 0x1FF.

Decoder with 16 users
---------------------

Commit d79a8d6 gives the three masks ``header_absent``,
``header_absent_reference`` and ``reference_absent`` the term
``UpperUsersAbsent`` (fewer than 16 users), so that with ``LANES`` = 3 the
logic is the same. Synthesis of the top at that commit wrote a netlist
byte-equal to the clean release build's of 2044dc7 (``cmp`` of
``build/hrx/synth.v``), so the layout was not run again. The model takes its
absent addresses and users from the user count, and its cases
``absent_users``, ``absent_packets`` and ``config`` written again were equal
to the committed ones.

The decoder bench gained a copy of the decoder with ``LANES`` = 4 and a first
phase of a reference packet for user 13 on page 2, a page write and a write
to 0x1C6, one word every three cycles. The decoder of f12a0e9 fails it::

    CHECK cycle 62 (users 12 to 15 of a 16-user build): queue pushes 0 and 16-user queue pushes 0 after a reference packet for user 13 and a page write, expected 0 and 16
    CHECK cycle 68 (users 12 to 15 of a 16-user build): 16-user packets dropped 0 after the payload word of a write to 0x1C6, expected 1
    BENCH FAIL

The mended decoder passes it, and the two new twins ``sixteen_write`` and
``sixteen_reference`` fail it on the count and on the pushes
(``make decoder-bench-bad``).

Release run
-----------

A fresh clone of ed99dd7 with an empty ``build/`` ran::

    make signoff SIGNOFF_RUN="signoff run -j 8 --release"

in 87 minutes, beside the two extra-rules DRC runs (one thread each) and a
CI run on the same machine. Both routed DEFs came out equal to the frozen
file (partition ``8d0fdee6...``, top ``2e8116e0...``). The summary::

    signoff/laurel_corr.toml   pass    1051 s  SIGNOFF PASS laurel_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff/laurel_hrx.toml    pass    1718 s  SIGNOFF PASS laurel_hrx: 31 passed; not applicable: frozen, rebuilt, faults
    flat-timing                pass     368 s  flat_timing: PASS: 4 mode/corner sessions, no negative setup or hold slack
    ir-hierarchy               pass       3 s  ir_hierarchy: PASS: 2 supply nets within 2.5% (30 mV) over both levels
    rc-correlation             FAIL       9 s  rc_correlation: FAIL: median beyond 10% or under 90% of nets within 20% ...
    stage-margins              FAIL      52 s  stage_margins: FAIL: 286 endpoints moved more than 0.3 ns from global route, 0 kept the margin there
    power-sum                  pass     736 s  power_sum: PASS: the summed workload power is 46.584 mW, 1.416 mW under the limit of 48.0 mW
    respin-compare             pass     168 s  respin-compare: PASS
    release-check              pass      22 s  release_check: PASS: 2 DEFs, the hierarchy and 39 layers equal flow/frozen/release_1_5_1.sha256
    signoff: 2 of 26 steps failed

The other 18 steps (scan shift, four-state simulation, TopMetal2 spacing,
both floorplan checks, corner capacitance, count proofs, gating comparison,
respin comparisons and every failing twin) passed. The two failures are the
correlation misses listed in ``signoff/pending``, with the same figures as
in the release run of 2044dc7 (layer RC medians -22.6% to +4.6%, 33.3% to
72.7% of a layer's nets within 20%). The top's ``record`` check passed 16
of 16 figures against ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=46.452 period_ns=8.68 setup_slack_ns=0.2189 hold_slack_ns=0.032095 timed_endpoints=12218 exceptions=5 excepted_endpoints=1366 max_delays_ns=48.68

``make views``, ``make views-sdc-check`` and ``make views-check`` then ran
on the same build and passed. The views time the top within 0.005 ns of
flat timing at every endpoint, and the worst slacks are equal in every mode
and corner::

    views_check: PASS: 12 mode, corner and check figures within 0.015 ns at every endpoint

Sign-off's notes on the bench: the top's runs took 90 s and the
partition's 51 s, against its 40 s. The top's mutant draw caught 27 of 30
and 18 of 20 in control logic, and the partition's 27 of 30 and 20 of 20;
every survivor is one listed in the checks guide. The finish stage put the
farthest register 329.9 um (partition) and 316.4 um (top) from its nearest
spare cluster, against 350 um. The README had given the spare stage's
329.1 and 316.9 um, measured before detailed placement. Both levels' main DRC
rules and LVS passed. The kit's extra rules were not run in this release run
(over 10,000 cells), and their separate runs are recorded in
``runs/drc_extra_rules.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 2044dc7, release run
     - ed99dd7, release run
   * - ``laurel_corr``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``laurel_hrx``
     - 30 passed, ``record`` failed
     - SIGNOFF PASS, 31 checks
   * - setup slack, partition and top
     - +1.143, +0.219 ns
     - +1.143, +0.219 ns
   * - hold slack, partition and top
     - +0.070, +0.032 ns
     - +0.070, +0.032 ns
   * - sign-off power of the top
     - 46.45 mW
     - 46.45 mW
   * - bench, top and partition
     - 89 s, 56 s
     - 90 s, 51 s
   * - whole run
     - 123 min, ``-j 4``
     - 87 min, ``-j 8``
