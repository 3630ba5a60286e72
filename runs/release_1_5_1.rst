Release 1.5.1
=============

Release 1.5.1 keeps release 1.5's partition and lays the top out again with
three repairs of the top's RTL. The partition's routed DEF is the same file
as in release 1.5 (SHA-256 ``8d0fdee6...``), so all four copies are
unchanged. The release is frozen in ``flow/frozen/release_1_5_1.sha256``.

The three faults
----------------

Packet count for users 12 to 15. The configuration decoder took a reference
header for users 12 to 15 as a reserved kind, whose state is not an open
packet and keeps no word index. A header or stream reset that cut such a
packet short, and payload words after its 16th, were therefore never
counted, against the interface's packet outcomes. The decoder now keeps the
packet in the reference packet state with its word index and masks only its
queue push and its queue-full drop (9747479). The new case
``absent_packets`` holds the three inputs of the fault (cut short by
register, reference and reserved headers, by a stream reset of 12 core
cycles, and complete packets followed by extra payload words). On release
1.5's decoder the locked testbench stopped at its status word::

    MISMATCH edge 324006 (period 539 cycle 591 after reset): status 1 expected 00000021 last 1, got 00000005 last 1

The count proof, the decoder bench and their faulty twins follow the
interface's rule, and a twin that restores the reserved-kind handling fails
both (``reserved_reference``, at ``packet_state`` in the proof and at cycle
48 in the bench).

A word taken twice at a stream reset. The stream reset cleared the toggle
and set the in-reset bit in two flip-flops with no order between their
arrivals at the core. Where the cleared toggle came first, the core saw a
toggle change without the in-reset bit and took the last word again. The
toggle now has no asynchronous reset and changes only at stream edges, the
take register loads on a toggle change alone, and ``take_valid`` is the
registered change masked by ``stream_closed``, the one core sample of the
in-reset bit, on which the decoder also closes an open packet (c13077f).
``make stream-bench`` delays the two bits apart by 0 to 300 ps in both
orders and drops the stream reset at six offsets in each core cycle of a
transfer. Release 1.5's modules failed 28 of 768 trials, each with the
in-reset bit 150 ps or more behind the toggle::

    toggle delay 0 ps, in-reset delay 150 ps, reset 0.10 ns before edge S+2, one word: words offered 1, words taken 2, words lost 0

The mended modules pass all 768 trials.

A report word cut by a core reset. The synchronized core reset cleared
``report_valid``, ``report_last`` and ``report_data`` asynchronously, so
each output fell at its own time anywhere in the cycle. ``report_data`` now
loads only at ``core_clk`` edges, and the last flag is a flip-flop without a
reset whose output is gated by ``report_valid``, which alone keeps the
asynchronous clear (0f5d6e0). ``make report-bench`` drops the core reset at
several offsets inside report words. Release 1.5's formatter failed all 21
trials::

    user 1 word 1, core reset 0.20 ns before the next edge: report_data changed to 00000000 8.480 ns after a core_clk edge

The literal rule, no report output but ``report_valid`` changing between
edges, is not met by ``report_last``. The locked testbench fails
``report_last`` without ``report_valid`` at every edge, also at the first
edge of a run from a random start, before any clock edge has loaded the
flag, so ``report_last`` must follow ``report_valid`` down. It falls one gate
after ``report_valid``, so a host that captures ``report_valid`` at 1
captures the flag as it was launched, as long as the two ports' paths
outside the block match within that gate.

The 10 fF output load in both constraint files is described again as a
flip-flop input and about 60 um of wire. The comment changed and the load
did not, and the partition's layout came out byte-equal.

First clean run
---------------

The first ``make signoff`` from a fresh clone of cdd1ceb passed
``laurel_corr`` (SIGNOFF PASS, 30 checks) and every check of ``laurel_hrx``
but one::

    FAIL  gatesim      11 of 22 items passed, 1279 s
        fail final/test=workload: fails from seed1: %Error: laurel_corr_banks.sv:36: Assertion failed in laurel_hrx_tb.dut.u_u_corr0.u_banks.g_load[1].stored_kept

All eleven runs from random state seed 1 stopped at the first edge. The
partition's reset comes from the top's synchronizer, whose flip-flops can
start at 0, so the partition's asynchronous resets see no falling edge and
``element_done`` keeps its random 1 until the first edge clears it. The new
top netlist drew a different random state than release 1.5's, which made the
case visible. The six width assertions whose enable is a reset register now
have ``disable iff`` on the core reset (2044dc7). Synthesis drops the ports
that carry it to the banks and lanes, so both netlists and DEFs stayed
byte-equal, and ``--only gatesim`` on the working build passed 22 of 22 in
155 s. The run was stopped and started again from 2044dc7.

Release run
-----------

A fresh clone of 2044dc7 with an empty ``build/`` ran::

    make signoff SIGNOFF_RUN="signoff run -j 4 --release"

in 123 minutes (7,409 s), beside the two extra-rules DRC runs and a CI run
on the same machine. The rebuilt layouts equal the frozen file
(``release-check``). The summary::

    signoff/laurel_corr.toml   pass    1999 s  SIGNOFF PASS laurel_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff/laurel_hrx.toml    FAIL    2798 s  SIGNOFF FAIL laurel_hrx (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt
    flat-timing                pass     409 s  flat_timing: PASS: 4 mode/corner sessions, no negative setup or hold slack
    ir-hierarchy               pass       3 s  ir_hierarchy: PASS: 2 supply nets within 2.5% (30 mV) over both levels
    rc-correlation             FAIL      10 s  rc_correlation: FAIL: median beyond 10% or under 90% of nets within 20% ...
    stage-margins              FAIL      57 s  stage_margins: FAIL: 286 endpoints moved more than 0.3 ns from global route, 0 kept the margin there
    scan-shift                 pass       5 s  scan-shift laurel_hrx: PASS in 2 s
    xprop                      pass      43 s  xprop laurel_corr netlist: PASS in 23 s
    tm2-spacing                pass       6 s  tm2_spacing: PASS, no TopMetal2
    check-floorplan            pass      10 s
    check-floorplan-top        pass      31 s
    corner-capacitance         pass      13 s
    count-proofs               pass       2 s
    gating-compare             pass     258 s  compare: PASS
    power-sum                  pass     795 s  power_sum: PASS: the summed workload power is 46.584 mW, 1.416 mW under the limit of 48.0 mW
    xprop-bad, tm2-spacing-bad, flat-timing-bad, check-floorplan-top-bad, power-sum-bad   pass
    respin-compare             pass     183 s  respin-compare: PASS
    respin-compare-bad         pass     251 s
    respin-compare-masked      pass     175 s
    respin-table-bad           pass       1 s
    release-check              pass      27 s  release_check: PASS: 2 DEFs, the hierarchy and 39 layers equal flow/frozen/release_1_5_1.sha256
    release-check-bad          pass      19 s
    signoff: 3 of 26 steps failed

The top failed only sign-off's ``record`` check, which holds each figure to
``runs/signoff.csv``::

    fail excepted_endpoints 1366, recorded as 1428 (within 0.02)

The file still held release 1.5's figures. The count of endpoints under the
reset ports' exceptions fell because ``report_data``, the last flag and the
toggle no longer have an asynchronous reset. Every other figure was within
its 2%. The figures of ``laurel_hrx`` were first written by ``signoff run
--record`` on the working build, whose DEFs and layer digests are the same.
That run could not use the partition's sign-off, because the working
build's partition GDS differs from the clean build's in its bytes (the
file's time stamps), so ``levels`` found no run that had judged it and the
power figure left the four copies out (9.35 mW). The same run also failed
``drc`` (6,144 Metal1 pin markers off the 5 nm grid, in a composed GDS with
2.1 million Metal1 pin shapes against 0.85 million in the release run) and
``lvs``, which was not diagnosed further. Those figures were not kept. The top's figures were then written by ``signoff run
-j 6 --record`` on the clean build, which gave::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS laurel_hrx: 30 passed; not applicable: frozen, rebuilt, faults, record

That run is not a release run, because sign-off refuses ``--record`` with
``--release``. A release run of ``laurel_hrx`` against the new figures was
started on the same build at cb0db10 and stopped at 09:45, when 27 checks
had passed (drc, lvs, gatesim, power and slack among them) and the mutant
check was still running, because it would not have ended before the work
had to land. The levels, goals and record checks come after it. The top is therefore not signed off in one release run at
1.5.1.

Sign-off noted that the top's eleven bench runs took 89 s and the
partition's eight 56 s, against its 40 s, on the loaded machine.

Hand-off views
--------------

In the same build, ``make views``, ``make views-sdc-check`` and ``make
views-check`` passed in 610 s. Every endpoint of the top times within
0.005 ns of flat timing in the views, and the worst slacks are equal::

    mode/corner            check endpoints  flat WNS  views WNS    diff worst diff  over  worst endpoint
    func_slow_1p08V_125C   setup      6108     0.219      0.219  +0.000     -0.004     0  u_corr1/bc_pass1_on
    func_fast_1p32V_m40C   hold       6102     0.032      0.032  +0.000     -0.002     0  u_corr2/bc_sample[20]
    views_check: PASS: 12 mode, corner and check figures within 0.015 ns at every endpoint

Extra-rules DRC
---------------

The extra-rules DRC of release 1.5's top (``make extra-rules-drc`` on a
clone of 8c2536c rebuilt from committed files, whose layouts passed
``release-check`` against release 1.5's frozen file) started the kit's
maximal deck at 04:30 on one thread. A second run on release 1.5.1's top,
from the clean build of the first run above (the same top DEF and GDS as
2044dc7, ``2e8116e0...``), started at 05:31. Both shared the machine with
the sign-off and CI runs, and neither had finished when this record was
written: the first had used 4 h 39 min of processor time by 09:13, against
3 h 45 min for release 1.0's top and about 4 h 07 min for release 1.4's ECO
top. No verdict is recorded for either top.

Figures against release 1.5
---------------------------

Only the top changed. Figures of release 1.5 come from its release run
(``runs/release_1_5.rst``), those of 1.5.1 from the run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.5.1
   * - top die, core
     - 4937.28 x 2483.46 um, core 4917.12 x 2460.78 um
     - the same
   * - top utilization, routed
     - 52.1%
     - 52.0%
   * - top placed cells, without spares / spares
     - 16,149 / 336
     - 15,880 / 350
   * - top synthesized cells, registers
     - 10,139, 2,299
     - 9,995, 2,299
   * - top cell area, routed
     - 291,587 um2
     - 289,362 um2
   * - setup slack, top and flat (slow corner)
     - +0.306 ns
     - +0.219 ns
   * - hold slack, top and flat (fast corner)
     - +0.055 ns
     - +0.032 ns
   * - power by sign-off, receiver / summed
     - 46.51 / 46.640 mW
     - 46.45 / 46.584 mW
   * - IR drop, top / over both levels
     - 0.60 / 0.85 mV
     - 0.78 / 0.85 mV
   * - farthest register from a spare cluster, top
     - 331.4 um
     - 316.9 um
   * - stage margins, endpoints over 0.3 ns
     - 247
     - 286
   * - top bench in sign-off
     - 49 s, nine runs
     - 89 s, eleven runs, on a loaded machine
   * - make signoff
     - 75 min
     - 123 min, on a loaded machine

The partition's figures are those of release 1.5: setup +1.143 ns, hold
+0.070 ns, 9.28 mW, 30,627 placed cells without spares and 364 spares,
53.8%, 0.61 mV.

Not run or not met
------------------

- ``report_last`` changes between edges when ``report_valid`` falls at a
  core reset (above).
- The stream bench gives the take and the close the same delayed in-reset
  bit, so it cannot show them reading it differently. The design takes both
  from one flip-flop, which the bench does not check.
- The respin and gating comparisons run against bases that pick the new
  decoder (9747479). They do not pick the stream and report changes, which
  agree with the bases in zero-delay simulation of every case.
- The layer RC and stage-margin checks stay missed (``signoff/pending``).
