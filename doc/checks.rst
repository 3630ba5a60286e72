Timing and power checks beside sign-off
=======================================

Laurel-HRX is signed off one level at a time. The partition ``laurel_corr``
is judged alone, and the top ``laurel_hrx`` is judged with its four copies
``u_corr0`` to ``u_corr3`` as the partition's Liberty view, so no sign-off
run sees a path that crosses the partition edge, the IR drop of both levels
together, or how well the flow's estimates before extraction foretold the
result, nor the workload power of the four partition copies. Project checks
cover these, and each fails when it cannot run.

Running the checks
------------------

Every target reads the routed layout where it stands and never starts the
flow. ``CHECK_CORR_DIR`` and ``CHECK_HRX_DIR`` choose the level folders
(``build/corr`` and ``build/hrx`` by default), and results go to
``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it judges
     - Time
   * - ``make flat-timing``
     - setup and hold of the top with the four routed partitions, flat, in
       ``func`` and ``shift`` at the slow and fast corners
     - 9 to 10 min
   * - ``make ir-hierarchy``
     - static drop of each supply net, the partition's added to the top's
     - 1 s
   * - ``make rc-correlation``
     - wire delay of each net over 200 um on the global routes against
       extraction, layer by layer
     - 10 s
   * - ``make stage-margins``
     - slack of the worst endpoints at global route against the routed
       layout and against sign-off
     - 1 to 3 min
   * - ``make corner-capacitance``
     - capacitance of each net over 200 um on the global routes against the
       sign-off run's extraction, at each corner (a report without a bar)
     - 10 s
   * - ``make signoff``
     - both levels rebuilt to GDS with the partition views, a whole sign-off
       run of each level, then the project checks and the release check on
       the layouts that it built
     - over an hour

Each target has a twin ending in ``-bad``, which runs the check on a faulty
input and passes only if the check fails for the expected reason.
``make project-checks`` runs all project checks, and ``make signoff-steps``
runs the sign-off part of ``make signoff`` on the layouts as they are.

After ``signoff/laurel_corr.toml`` and ``signoff/laurel_hrx.toml``, ``make
signoff`` runs the steps of ``SIGNOFF_CHECKS``: the first four checks of the
table above, scan shift, the four-state run, TM2.bR spacing, the floorplan
check of both levels, the corner capacitance, the count proofs, the gating
comparison, the summed power, the respin comparison with its own checks
(``respin-compare``, ``respin-compare-bad``, ``respin-compare-masked`` and
``respin-table-bad``), six faulty twins (``xprop-bad``, ``tm2-spacing-bad``,
``flat-timing-bad``, ``check-floorplan-top-bad``, ``power-sum-bad`` and
``release-check-bad``) and ``release-check`` (section Frozen release). A failed step does not stop the others. Each step's verdict
goes to ``build/checks/signoff.txt``, and the target fails at the end if any
step failed.

Limits
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - flat timing
     - any mode and corner has negative setup or hold slack
   * - IR drop over both levels
     - a supply net drops more than 2.5% (30 mV at 1.2 V), or either
       sign-off report lacks its ir figures
   * - layer RC correlation
     - on any layer, the median error of the estimated delay exceeds 10%, or
       fewer than 90% of the nets lie within 20%
   * - stage margins
     - an endpoint moves more than 0.3 ns from global route to the routed
       layout, or an endpoint with at least 0.3 ns at global route fails in
       a sign-off mode

Where the parasitics come from
------------------------------

The checks take a level's netlist and parasitics from its sign-off run
(``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef``) when
that run read the same DEF as the level folder holds. Sign-off writes the DEF
again, so the two files are compared line by line in any order. Otherwise the
flow's ``final.v`` and ``final.spef`` are used, and the output says so. The
finishing stage writes them after fill, from the database that the ECO stage
repaired or passed through. Note that the flow extracts with the platform's
rules at nominal RC and the LEF's 20 ohm per via cut, which each routed stage
(detailed route, ECO and finishing) puts back after the fitted layer table
has set its own cut resistance for the estimates. Sign-off scales
capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the
stage margins scale the flow's extraction in the same way when no sign-off
run of the layout is at hand.

The RC correlation compares at the slow corner: the estimate takes the layer
table's slow capacitance (1.12 of nominal) and the extraction is the slow
one. The capacitance report reads the flow's global-route estimate
(``8_global_route_estimate_slow_1p08V_125C.spef``, written at nominal values
with the clock nets at their own) at each corner's factor against the
sign-off run's extraction of that corner, and stops when that run is of
another layout.

How each check measures
-----------------------

Flat timing reads both netlists, links the top and reads the partition's
parasitics once for each copy with ``read_spef -path``. The mode's SDC is read
behind a built tree, as at sign-off. Because the port budgets count from the
mean clock arrival of every register in the session, the flat run includes
the partitions' registers in that mean, where sign-off of the top does not.
The output lists the worst paths through partition pins, and
``build/checks/flat`` keeps every endpoint's slack and the full reports of
the worst crossing paths. The views check also asks for the slack of the
worst path through each partition pin, which adds about two minutes to each
session.

The IR check reads the ``drop/NET`` items of each ``report.json``. Where the
top's run kept ``ir/NET.voltage.csv``, the top's part is its drop at the
partition instances. Otherwise the top's worst drop is taken, which is a safe
bound.

The RC correlation times the same long nets twice with the flow's own
settings (``flow/settings.tcl`` with the fitted ``flow/layer_rc.tcl``): once on
``8_global_route.odb`` with ``estimate_parasitics -global_routing``, and once
on ``final.odb`` with the extracted SPEF. A net's delay is its slowest
driver-to-load wire arc, and a net belongs to the layer that carries most of
its routed length in ``final.def``. A net is compared only when its driver,
loads and their cells are the same at both stages, so a net that repair
changed after global route is counted apart. The output also says whether
the layer table was fitted on the layout that it checks.

The stage margins compare each endpoint in
``reports/8_global_route_endpoints_*.rpt`` with its slack on the routed level
under the same layout constraints (``constraints/NAME_flow.sdc``), which
isolates the change from global route to extraction. The sign-off modes are
read from the sign-off run's timing, or timed the same way when that run is of
another layout. Scan enable pins are held constant in both sign-off modes,
so they are counted but not judged. The global-route hold slack at the
memories includes the flow's extra 0.07 ns of hold uncertainty, which
sign-off does not apply.

Fitting the layer RC
--------------------

Every estimate before extraction takes its layer RC from
``flow/layer_rc.tcl``, which ``make fit-layer-rc`` writes from a routed pair
of levels. Run it on the same folders as the checks, once both levels have a
sign-off run of their layout, and commit the table with the run record. The
target copies what it reads into ``build/rcfit/fit/inputs`` first, so a layout
rebuilt meanwhile cannot mix in, and it takes the sign-off extraction only
where that run read the level's DEF, as the checks do.

The fit takes the long nets of ``make rc-correlation`` and fits half of them,
chosen by a hash of the name. The capacitance of Metal2 to TopMetal1 is
fitted to the extracted total of each net, and then the resistance of each
layer and one value for Via1 to Via4 to the extracted wire delay. A layer
that carries under 1% of the estimate keeps the value that the technology
LEF gives it, and so do Metal1 and TopVia1. Each level has its own table.
The output lists the values beside the LEF's and the median error and share
within 20% of the fitted and the held-out nets, which ``make
rc-correlation`` then confirms on the estimate itself. The clock nets are
fitted apart, per layer, to their extracted totals, each weighed by its
total, and the output gives their error in all with the layers' values and
with their own. The fit first checks
that the extraction's resistance matches the routed wires with the LEF's cut
resistance, and stops on an extraction that does not, such as one made while
the fitted cut resistance was still in the database.

Faulty inputs
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Faulty input
   * - ``flat-timing-bad``
     - the functional SDC with a core period of 6 ns
   * - ``ir-hierarchy-bad``
     - reports with 1.0% on the top's VDD and 1.6% on the partition's
   * - ``rc-correlation-bad``
     - the partition's global-route estimate as its extraction, which must
       pass, then the same file with every capacitance doubled
   * - ``stage-margins-bad``
     - the partition's global-route reports with 0.5 ns added to every slack
   * - ``check-floorplan-bad``
     - the placed partition with ``bc_sample[0]`` on the north edge, with its
       first Metal5 strap of VDD over the logic moved one row up onto a VSS
       rail, and with its die one site wider, each failing its own item of
       the floorplan check
   * - ``check-floorplan-top-bad``
     - the top's final DEF with ``u_corr1`` moved a third of a site off
       the top's grid
   * - ``spare-reach-bad``
     - the partition's spare stage with the cluster that alone serves the
       most registers left out, which must stop on the 350 um reach
   * - ``release-check-bad``
     - a copy of the frozen file with the first digit of the Via4 digest
       changed

Mutant survivors
----------------

The mutant check of sign-off runs every bench run of the level's design
description on mutants drawn from the RTL, eleven in the top and eight in
the partition since the ``absent_packets`` case. Each survivor of the draws
of commit b95df35 is answered below, either by a better case or as a weakness
that the ports cannot show. In the release runs of 1.5.1 (2044dc7 and ed99dd7) the top's
draw caught 27 of 30 and 18 of 20. The
draws depend only on the RTL, which is frozen, so the release run of commit
836550e drew the same mutants: the top's draw caught 27 of 30 and 16 of 20
and the partition's 29 of 30 and 20 of 20, with the survivors below.

``make ci`` runs the mutant check of both levels, the top in ``ci-mutants``
and the partition in ``ci-partition-mutants``. Sign-off passes a draw whose
catches reach its bars and lists each survivor in a note, and no row of
``signoff/pending`` covers the check, so a CI step fails exactly where
sign-off fails it. In the CI run from a fresh clone at commit 4acbece the
top's draw caught 27 of 30 and 16 of 20 and the partition's 29 of 30 and 20
of 20, and every survivor is one of those below.

Top level
~~~~~~~~~

Of the top-level survivors of the last two draws, the one that fixes bit 3 of
M(t - 1) at 0 is now caught by the ``replies`` run, whose far user 9 lies on
a step of the interpolation quotient. The three below cannot be told apart
from the design at the ports, so they remain as known weaknesses of the
bench. For each one a proof sets the unit beside a mutant copy of itself and
compares the two copies at every step of a free-running clock.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the ports cannot see it
     - Port rule of the proof
   * - ``u_reference_queue.cfg_ref_valid`` is never reset
     - The register keeps its value from the assertion of the core reset to
       the next rising edge of ``core_clk``, and then loads 0, because the
       reset holds the cycle count and the batch size at 0. The partition
       takes ``cfg_ref_valid`` only into an input register that the same
       reset clears, and the interface asks for 12 core cycles of reset.
     - Each core reset stays low over at least one rising edge after it
       falls. ``test_mode`` at either level, any cycle number.
   * - clock inverted at pin CLK of
       ``u_reference_queue.g_entry[10].u_entry_gate.u_cell``
     - Entry 10 loads at the falling edge inside its push cycle instead of
       the rising edge that ends it, and takes the same word, because the
       word comes from flip-flops. Only the drain register reads the entry,
       and a pop never reads the entry that is pushed in the same cycle: a
       push needs a free entry, and a pop only takes words counted in the
       batch.
     - Cycles counted from 0 to 599 as the schedule counts them, pushes only
       into a queue that is not full, and push and word from flip-flops, as
       the decoder drives them. Core resets at any time.
   * - ``u_range_bearing.u_divider.start`` inverted as the condition of
       ``zero``
     - ``zero`` loads in the prepare and step cycles (451 to 459) instead of
       the start cycle (450), from the same M words, which do not change from
       cycle 450 to 459. It differs from the design in cycle 451 only, or after a
       core reset between cycles 450 and 451 until the next start. The
       report reads ``range_value`` in cycle 579 of a readout period alone.
     - Cycles counted as the schedule counts them, ``readout_on`` changed
       only between periods, the three M words held from cycle 450 to 460.
       The fraction is compared from cycle 452 to 599 of readout periods.

``make mutant-proofs`` runs the three proofs with the installed SymbiYosys
and Yosys, a few seconds each, and passes when all three are proved.
``make mutant-proofs-bad`` runs each proof with its port rule weakened, and
passes only when each one then finds a difference at the outputs.

.. list-table::
   :header-rows: 1

   * - Proof
     - Faulty input
   * - ``queue_reset``
     - a core reset may fall and rise between two edges, which with
       ``test_mode`` at 1 lets the partition register the chip strobe that
       was at its pins
   * - ``queue_entry_clock``
     - the queue starts empty at entry 10 with a batch of one left over, and
       the cycle number is free, so that a pop meets a push on entry 10
   * - ``divider_zero``
     - the cycle number is free, so that a start need not be followed by its
       prepare cycle

The files are in ``tests/formal`` and the runs in ``build/formal``. The
mutant copy is made in the Yosys script, with the change that the mutant
check describes. Note what the proofs do not show. Each covers one unit, and
the units around it are modelled in the harness as the RTL drives them (the
decoder's push, the partition's input register, the M registers and controls
of the range unit, the cycle at which the report reads the range); those
models were written from the RTL and are not proved against it. The clock
gate cell is modelled as its latch and AND gate, ``scan_en`` is held at 0 as
in functional mode, and both copies start from zero, so a start from other
states is not covered. Induction is helped by assertions that the two copies
hold the same state, which are proved with the rest.

Partition
~~~~~~~~~

The mutant check draws from ``laurel_corr`` as one module, so a mutant of the
partition configuration acts in all four instances at once. Three survivors
of the latest draw are now caught by the cases: the lane-1 magnitude sum and
the pass-2 M(t - 1) of lane 1 by the last-delay reply of user 1 in
``core_reset``, and the cancellation threshold of lane 0 by the last write
of partition 0 in ``frames``.

The survivors below were run in the top-level testbench with the mutant
applied by hand, and every output of the four partitions (``rb_*`` and
``pk_*``) was hashed at each core edge in all seven runs. The table gives the
reason each one is not seen and what the comparison with the unmutated run
showed. The reasons come from reading the RTL, and only the comparisons were
run. They cover the present cases and prove nothing beyond them, and no
formal proof was run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
     - Run
   * - ``output_offset[6]`` inverted in ``rebuild_output`` (schedule)
     - The rebuilt sums leave at cycles 583 to 590 instead of 519 to 526.
       They are complete by then and do not change until the next period,
       and the top's write-back window runs from cycle 516 to 598. With all
       four partitions late together the top writes the same values.
     - Caught in all seven runs when only ``u_corr0`` is mutated. Passes
       ``replies`` and ``core_reset`` with all four mutated. Only a
       partition-level testbench that checks the cycle of ``rb_valid`` can
       catch it.
   * - ``pass1_on`` never reset (schedule, ``u_corr3``)
     - The stale value reaches only the lane pipeline in the first cycle
       after the release. It can start one product with the cycle at 0, whose
       element never completes, and the next first product overwrites the
       accumulator before any bank or sum takes it.
     - No partition output differs in any of the seven runs.
   * - ``previous[240]`` inverted in ``read_previous`` (banks, ``u_corr0``)
     - Bit 240 of the four-slot selector is lane 0, element 7, bit 16, not
       the unused lane-3 slot. It is the least significant bit of the I part
       of the pass-1 previous value, which the amplitude and phase
       arithmetic rounds away in the present cases. It is reachable, so
       this is a weakness of the cases.
     - No partition output differs in any of the seven runs.
   * - ``cycle[9]`` stuck at 0 in ``lane_load`` (schedule, ``u_corr3``)
     - Cycles 512 to 599 run extra pass-1 products, and elements 0 and 1
       complete at cycles 543 and 575. Their bank and sum writes come after
       the pass-2 slots read those elements (cycles 520 to 532) and before
       pass 1 of the next period rewrites them.
     - No partition output differs in any of the seven runs.
   * - ``compare`` inverted as the enable of the compare flags (tracker,
       ``u_corr1`` lane 2 pass 2)
     - The flags then load in every cycle except the compare cycle, so they
       hold the values of the cycle before. The sum, delay, limit and
       thresholds are already steady in that cycle, so the update sees the
       same flags.
     - No partition output differs in any of the seven runs.
   * - ``slot_solve`` stuck at 0 in ``entry_valid`` (peak memory,
       ``u_corr2``)
     - A solve slot also writes the pass-1 entry with the bank value. Where
       that value is overwritten before a read was not traced, so this may
       be a weakness of the cases.
     - No partition output differs in any of the seven runs.

The draw on the RTL with three solver multipliers (run record Amplitude
solver with fewer multipliers) left one survivor more. The mutant check
runs without the RTL's assertions, and the peak memory's ``lone_solve``
stops the bench on this mutant wherever lane 1 makes a symbol j >= 1 solve.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
     - Run
   * - ``confirm_write`` of the pass-1 tracker of lane 1 stuck at 1
       (all four partitions)
     - Every pass-1 slot of lane 1 but a solve slot then writes the current
       value into the high word of the lane's pass-1 entry. Only the symbol
       0 read at a confirmation with the pair -1 reads that word, four
       cycles before the slot's write, and the readout reads the low word.
       While the symbol 0 reads came after the pass-1 slots, the mutant
       changed the amplitudes. No port can see it now.
     - ``lone_solve`` stops ``workload``, ``replies``, ``config``,
       ``core_reset`` and ``both_resets``, in which lane 1 solves. Built
       without assertions, those five give the same partition outputs at
       every edge as the RTL does, and the other five cases give them with
       the assertions in.

Survivors in the enable logic of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gates of release 1.3 moved the draws. Two survivors lie in the new
enable logic, and ``make mutant-proofs`` answers each with a proof by abc
pdr, whose bad task must fail. ``gate-enables`` runs first and stops both
targets when an enable in the RTL no longer matches the copy in a harness.

.. list-table::
   :header-rows: 1

   * - survivor
     - proof
     - bad task
   * - ``update`` stuck at 1 for ``candidate_write`` of a pass-1 tracker
       (``laurel_corr_tracker.sv``), which then also loads at compare edges
       under ``u_decision_gate``
     - ``tracker_update``: two trackers under one decision gate, driven by
       the real partition schedule with the pass flags changing only at
       cycle 0, give equal outputs, and ``candidate_write`` is equal in
       every pass-1 slot, the only cycles that the peak memory reads it
       (10 s)
     - compares ``candidate_write`` in every cycle and fails right after the
       edge that ends cycle 517
   * - ``config_history[0]`` stuck at 1 (``laurel_hrx_word_take.sv``),
       which holds the decoder's gate open in every cycle
     - ``decoder_gate``: the configuration decoder behind its gate and the
       same decoder clocked in every cycle give equal outputs in every
       cycle (4 s)
     - a history one cycle short fails when ``cfg_valid`` stays high a cycle
       too long
   * - ``pass2_slot_hit`` stuck at 1 in the enable of the slot index's gate
       (``laurel_corr_schedule.sv``), which then loads in more cycles
     - ``slot_index``: two schedules under the same period rules give equal
       outputs in every cycle, and equal slot lanes and elements whenever
       ``slot_load`` is set, which qualifies every reader (3 s)
     - compares the slot index in every cycle and fails at once

The release run's draw left one more survivor there that no proof can
answer: ``compare`` inverted as the condition of ``within_limit`` in a
pass-2 tracker (``laurel_corr_tracker.sv``). Under the decision gate the
register then loads at the update edges, so in a period whose pass 1 is off
it holds the previous period's limit compare. A user whose search limit is
415 (two symbols) with a rising pass-2 sum at delay 416 in period 496 is then
taken as a candidate and confirmed, and a status readout of that lane would
show a peak where the design reports none. ``make mutant-weaknesses`` runs
that case as a bounded check (``tracker_limit``) and passes only when it
fails, at step 29. The case ``trackers`` has such a user: user 5, on lane 2
of ``u_corr1``, replies at delay 416 with two symbols, so the mutant reports
it found at 416 where the design reports it not found.

A second survivor of the partition's draw, ``above_previous`` of a pass-1
tracker stuck at 1, lies in unchanged logic whose clock moved behind the
decision gate, and it too can be seen: with a candidate pending at delay t,
a lower sum at t + 1 that is still above the detect threshold makes the
design confirm t, while the mutant moves the candidate on, so the lane's
status readout and its pass-1 peak entries differ. ``tracker_previous``
shows it (failing at step 27, after the update that ends cycle 262), and
its clean twin, the same run without the mutant, passes. In ``trackers``
near user 8, on lane 2 of ``u_corr2``, arrives at delay 200.42, so its
pass-1 M falls at 201 and stays above the threshold, and the mutant moves
its arrival to 201.

Both survivors are now caught. ``make case-mutants`` copies the RTL into
``build/case_mutants``, sets each mutant in lane 2 of every partition with
sed, and runs ``trackers`` on the copy. The copy without a mutant passes,
``above_previous`` held at 1 fails on word 0 of user 8 and the late limit
compare on word 0 of user 5, about 60 s for the three builds and runs. The
mutant check of both levels at commit b056ae7 (``signoff run CONFIG --only
mutants -j 4``) drew the same mutants as the release run and caught
survivor 109 of the top and survivor 95 of the partition in the run
``test=trackers``, with the same first mismatches. The top's draw caught 26
of 30 and 16 of 20, and the partition's 28 of 30 and 20 of 20. Every
survivor left is one that the tables above answer. The bounded checks stay
in ``make mutant-weaknesses``, because they show each change at the
tracker's own outputs.

Status counts
-------------

A set count can reach its stop only before the first report, after 65,536
sample periods without a frame mark, which is too long for the bench.
``make count-proofs`` proves with SymbiYosys, by k-induction on z3, that each
of the three set counts and the dropped packet count follows the rules below
at every clock edge. It also proves the packet count against the packet
rules of the interface (Packet rules of the decoder) and runs the covers of
that proof. The three runs take about a second each.

.. list-table::
   :header-rows: 1

   * - Cycle before the edge
     - Count after the edge
   * - core reset asserted
     - 0
   * - cut of the count (``status0_cut`` for sets received and flagged,
       ``status1_cut`` for sets dropped and packets dropped)
     - the outcomes of that cycle (0 or 1, and 0 to 2 packets)
   * - count plus the cycle's outcomes above 65,535
     - 65,535
   * - any other
     - count plus the cycle's outcomes

Every input of the block is free, and the counts start from any value, so a
full count is one step from the start. The sample set harness takes the
outcomes from the block's own strobes (``received_now``, ``flagged_now`` and
``dropped_now``), so that proof covers the counting and not the
classification, which the bench covers. ``make count-proofs-bad`` writes
copies of the two blocks in which a full count wraps (``build/formal/count_faulty``)
and passes only when each proof fails at the hold. The files are in
``tests/formal`` and the runs in ``build/formal``.

Packet rules of the decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The harness of the packet count (``packets_dropped_harness.sv``) keeps its own
model of the packet outcomes of the interface specification (Laurel-HRX
interface, sections Configuration packets and Reports), apart from the
decoder, and proves three clauses on ``packets_dropped`` at every edge after
the first. A word of a packet for users 12 to 15 is a register header to
0x1C0 to 0x1FF, the payload word that completes such a write, a reference
header whose user field is 12 to 15, or one of the 16 payload words of that
reference packet, also on a full queue.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Cycle before the edge
     - Count after the edge
   * - ``absent_uncounted``
     - takes a word of a packet for users 12 to 15
     - the count stepped by the other drops of that cycle only
   * - ``drop_counted``
     - one or two drops, including the close of an open packet for users 12
       to 15 by a header or a stream reset, and a payload word after the
       16th of a reference packet for those users
     - the count plus the drops, or the drops alone after a cut, or 65,535
       where the sum passes it
   * - ``count_held``
     - neither of the above
     - the count, or 0 after a cut

A reference packet for users 12 to 15 has 16 payload words like any other.
None of them enters the queue, so a full queue drops none of them. A header
or a stream reset before the 16th counts the packet as dropped, and a payload
word after the 16th is outside a packet and counts.

The proof starts from any count, 65,535 included, and from any packet state.
In the first cycle the harness takes as given that the decoder's state, the
class registers of its last header, the user class of an open reference
packet and its reference word index match the model. Every later cycle
proves the same match (``packet_state``, ``register_class``,
``absent_class``, ``reference_class`` and ``reference_count``), which also
carries the induction at depth 4. The harness assumes that ``take_valid``
and ``stream_closed`` are never high in the same cycle, because the word take
sets the first only while the stream side is out of reset and the second
only while it is in reset. The task ``reach`` must reach each of these
covers, so that no clause holds only because its cycle cannot occur:

* a complete write to 0x1C0 to 0x1FF, and a reference payload word for users
  12 to 15, each at a count of 65,535
* a reference payload word for users 12 to 15 on a full queue
* a write to 0x1C0 to 0x1FF closed by a header, and one closed by a stream
  reset
* a reference packet for users 12 to 15 closed by a header, and one closed by
  a stream reset
* a payload word after the 16th of a reference packet for users 12 to 15
* a reference header for users 12 to 15 that closes another packet
* two drops at a count of 65,534
* a word of a packet for users 12 to 15 in a cut cycle

``make count-proofs-bad`` also makes seven faulty twins of the decoder in
``build/formal/count_faulty``, each by one edit that must change exactly one
line, and passes only when each fails among others at the assertion below.
The wrapping copy of the decoder must fail at both ``full_hold`` and
``drop_counted``.

.. list-table::
   :header-rows: 1

   * - Twin
     - Change to the decoder
     - Failing assertion
   * - ``counted_write``
     - counts the payload word of a complete write to 0x1C0 to 0x1FF
     - ``absent_uncounted``
   * - ``counted_reference``
     - counts a reference header for users 12 to 15 as a reserved kind
     - ``absent_uncounted``
   * - ``full_reference``
     - counts a reference payload word for users 12 to 15 on a full queue
     - ``absent_uncounted``
   * - ``masked_header``
     - masks the drop of an open write to 0x1C0 to 0x1FF closed by a header
     - ``drop_counted``
   * - ``masked_reset``
     - masks the same drop at a stream reset
     - ``drop_counted``
   * - ``narrow``
     - loads ``address_absent`` only at register headers
     - ``absent_class``
   * - ``reserved_reference``
     - takes a reference header for users 12 to 15 into the reserved state
       without a count, so that its payload words are discarded until the
       next header
     - ``packet_state``

The twin ``narrow`` cannot change the count, because only an open register
packet reads ``address_absent`` and only a register header opens one. It
fails only the state assertion, and the decoder bench below passes it. The
twin ``reserved_reference`` leaves the model's packet state at the header,
before any count differs, so the proof stops at the state assertion, and the
decoder bench fails it on the count.

With ``make count-proofs count-proofs-bad`` at commit d37a5a0 both proofs
and the covers passed in 1 s each, and every twin failed at step 1 at the
assertion in the table. On the same commit, a copy of the harness in which
one cover asks for a word of a packet for users 12 to 15 in a cycle that
closes the stream, which the assumption rules out, gave ``reach`` FAIL with
that cover unreached (``sby -f packets_dropped.sby reach``, run by hand on
the copy). The decoder of commit 16f9f07, given the one signal of the user
class that the harness reads, failed the proof at ``packet_state`` in step
1.

Note what the proof does not show. It reads the decoder alone on a free
clock, so its clock gate is left out (the proof ``decoder_gate`` shows that
the gated decoder equals one clocked in every cycle). It judges the count
only, not the queue pushes or the register writes.

Decoder bench
~~~~~~~~~~~~~

``make decoder-bench`` builds ``tests/units/decoder_bench.sv`` with the
decoder alone in Verilator and checks ``packets_dropped`` in every cycle
against the bench's own model of the packet rules. A second copy of the
decoder with ``LANES`` = 4 takes the same inputs and is checked only in the
first phase, where the two builds differ. The bench runs these phases in
turn, then 200,000 cycles of random words, stream resets, cuts, queue-full
cycles and core resets (``DECODER_BENCH_SEED``, 1 by default):

.. list-table::
   :header-rows: 1

   * - Phase
     - Contents
   * - users 12 to 15 of a 16-user build
     - a reference packet for user 13 on page 2 and a page write, then a
       write to 0x1C6: 16 pushes of user 13's chips and one drop at the
       write's payload word with 16 users, no push and no drop with 12
   * - complete packets
     - writes to 0x1C0, 0x1FF and 0x1D3, reference packets for users 13 and
       14 (the second with a 17th payload word), each followed by a drop
   * - cut by a header
     - writes to 0x1D3 and 0x1E0 and reference packets for users 12, 15 and
       13 closed by the next header, then a drop
   * - cut by a stream reset
     - a write to 0x1C8 and a reference packet for user 12 closed by a
       stream reset, then a drop
   * - closing headers
     - headers for users 12 to 15 that close another packet
   * - cut short by a header
     - a reference packet for user 14 with three payload words closed by a
       write to 0x101, then packets for users 12, 13 and 15 closed by
       reference and reserved headers
   * - cut short by a stream reset
     - a reference packet for user 12 with two payload words closed by a
       stream reset of 12 cycles, then packets for users 14 and 15
   * - words after a complete packet
     - a complete reference packet for user 13 followed by a 17th payload
       word and a write to 0x1C7, then packets for users 12 and 15
   * - queue full
     - two reference packets for user 4, the queue full on the sixth payload
       word of one and on the last of the other, then a packet for user 14
       taken on a full queue
   * - cuts
     - cuts on a drop, on a word for users 12 to 15 and in the cycles
       between
   * - stop at 65,535
     - 65,540 payload words outside a packet, then packets for users 12 to
       15 and drops at the full count, and a cut
   * - core reset
     - core resets inside a write to 0x1C9 and a reference packet for user
       13

The first phase and the three after the closing headers take one word every
three cycles, as the stream delivers them. In each, the first packet also checks the rise
of the count after its closing header, stream reset or 17th payload word
against the one drop that the packet rules give, apart from the scoreboard.
The bench tallies each way a packet for users 12 to 15 ends and whether the
next word or stream reset carries a drop. It fails on any count mismatch,
on an ending that was never followed by a drop and when no drop met the
full count. ``make decoder-bench-bad`` runs the bench on the six twins of
the proof that change the count and on two more, ``sixteen_write`` and
``sixteen_reference``, which apply the rule for users 12 to 15 with 16 users
too, to register writes and to the queue. It passes only when each fails
with a ``CHECK`` line on the packet count, or on the queue pushes for
``sixteen_reference``.

With ``make decoder-bench decoder-bench-bad`` at commit d79a8d6 the bench
ran 266,184 cycles with no mismatch, 135,914 drops, and 8 drops held at
65,535, in 0.2 s after a build of about 12 s. Each ending was seen at least
21 times and followed by a drop at least 17 times. The twins failed as
follows:

.. list-table::
   :header-rows: 1

   * - Twin
     - First failing check
   * - ``counted_write``
     - cycle 67, the write to 0x1C6 of the first phase: 1 packet dropped,
       expected 0
   * - ``counted_reference``
     - cycle 7, the reference header for user 13 of the first phase: 1,
       expected 0
   * - ``full_reference``
     - cycle 476, a payload word for user 14 on a full queue: 49, expected 48
   * - ``masked_header``
     - cycle 125, a write to 0x1D3 closed by a header: 6, expected 7
   * - ``masked_reset``
     - cycle 173, a write to 0x1C8 closed by a stream reset: 17, expected 18
   * - ``reserved_reference``
     - cycle 113, the 17th payload word of a packet for user 14: 3, expected
       4
   * - ``sixteen_write``
     - cycle 68, the payload word of the write to 0x1C6: 16-user count 0,
       expected 1
   * - ``sixteen_reference``
     - cycle 62, after the packet for user 13: 16-user queue pushes 0,
       expected 16

Built by hand with the same flags at commit d79a8d6, the bench failed on
the decoder of commit f12a0e9 (release 1.5.1) at cycle 62 (16-user queue
pushes 0, expected 16) and at cycle 68 (16-user count 0, expected 1). At
commit d37a5a0, before the first phase was added, it failed on the decoder
of commit 16f9f07 at each of the three checks of a packet's
rise, first at cycle 181 (23 packets dropped after the header that cuts the
packet short, expected 24). It also failed on the wrapping copy of the
decoder at cycle 65,981 (0 packets dropped, expected 65,535) and passed on
the twin ``narrow``. At commit 83a0cce a copy of the bench without its
complete reference packets and random cycles failed on the missing ending.

CI runs ``count-proofs``, ``count-proofs-bad``, ``decoder-bench`` and
``decoder-bench-bad`` in ``ci-proofs``.

Reset benches
~~~~~~~~~~~~~

Two unit benches in ``tests/units`` drive the top's reset crossings with
timed edges in Verilator, each with the kit's clock gate model.

``make stream-bench`` wires the stream input registers and the core's word
take as the top does, with the toggle and the in-reset bit each behind its
own transport delay (0, 50, 150 and 300 ps, in both orders). It lets the
stream reset fall at six offsets before a core edge in each core cycle of a
transfer, with one word or a word at every stream edge, and counts the
words offered, taken and lost. It fails when a word is taken twice, taken in
the cycle of a close, taken when it was never offered, lost when it was due
or taken when the reset had to lose it. ``make stream-bench-bad`` runs it on
release 1.5's two modules (``tests/units/faulty``) and passes only when the
bench fails on a word taken twice. At commit e153841 the faulty copies
failed 28 of 768 trials, each with the in-reset bit 150 ps or more behind
the toggle (``words offered 1, words taken 2``). The mended modules passed
all 768 trials.

``make report-bench`` drives the report formatter behind the top's core
reset synchronizer and lets ``core_rst_n`` fall at several offsets inside
report words (0.2 ns before the next edge among them). A monitor fails on
any change of ``report_data`` or of the registered last flag that is not at
a ``core_clk`` rising edge. ``make report-bench-bad`` runs it on release
1.5's formatter, which failed all 21 trials at commit d75a46a (for example
``report_data changed to 00000000 8.480 ns after a core_clk edge``).

Note what the benches leave out. The stream bench gives the take and the
close the same delayed in-reset bit, so it cannot show the two reading it
differently; the design takes both from one flip-flop. ``report_last`` is
the last flag gated by ``report_valid``, because the interface keeps it low
while ``report_valid`` is low, so it falls one gate after ``report_valid`` at
a core reset. Only the flag behind the gate changes at clock edges alone. CI runs the four targets in
``ci-proofs``.

Peak memory schedule
--------------------

The peak memory has one port, and its map of the period is fixed
(specification, section Partition schedule): pass-1 slots every fourth
cycle from 267, each with its entry write one cycle later, its solve write
six cycles later and the symbol 0 read of the pass-1 entry four cycles
before, then the amplitude reads from cycle 398, the readout window at 430
to 445 and the pass-2 slots from 520. Which of these accesses happen
depends on the trackers and the rebuild, so the map must hold for every
combination of them. Three rules follow:

* the port sees at most one access a cycle, with the readout's included;
* a pass-1 slot reads element e from the banks before the cycle in which
  pass 2 loads element e into the current bank (290 + 32e);
* no other read reaches the capture register between a symbol 0 read and
  the slot that loads the captured high word, four cycles later.

The peak memory asserts each rule in every bench run (``one_access``,
``bank_in_time`` and ``symbol_held``), together with ``slot_held`` (no slot
loads the operand register while the solver turns it) and ``lone_solve`` (a
lane has at most one candidate write, confirmation write or symbol j >= 1
solve in a period, and no such solve at a rebuild start). A failed
assertion stops the bench, which then has no ``BENCH PASS`` line.

``make schedule-proof`` proves the three rules with SymbiYosys by abc pdr on
the partition's schedule, peak memory and solver
(``tests/formal/peak_schedule_harness.sv``). Every tracker action, tap pair,
symbol solve flag, amplitude read and readout request is a free input. The
tracker and rebuild flags load only at their update and check strobes, as
the registers that drive them do, and readout requests come only with
``bc_cycle`` 430 to 441, as the top sends them. The memory macro is left
out and reads zero, since no rule looks at data. The harness states each
rule afresh from the schedule's own strobes: a bank element counts as
overwritten from the pass-2 element end that loads it, and a copy of the
capture register's source follows every read. The proof also carries the
peak memory's own assertions, except ``lone_solve``, which the free actions
break by design.

``make schedule-proof-bad`` runs the proof on three faulty copies of the
schedule, each made by sed in ``build/formal/peak_twins`` with the edit
checked to have matched, and passes only when each fails at its rule in the
harness, with the peak memory's assertions taken out. ``make
peak-assertions-bad`` runs the bench's ``workload`` on the same three copies
and on two more twins, and passes only when each stops at the named
assertion of the peak memory.

.. list-table::
   :header-rows: 1

   * - twin
     - fault
     - proof fails at
     - bench stops at
   * - ``collision``
     - amplitude reads from cycle 388, on the entry and solve writes of the
       last slots
     - ``port_once``
     - ``one_access``
   * - ``late_bank``
     - slots from element 7 down to element 0, which is then read after
       cycle 290
     - ``bank_before_pass2``
     - ``bank_in_time``
   * - ``early_read``
     - symbol 0 reads eight cycles ahead of their slot, so that the next
       slot's read comes between
     - ``capture_held``
     - ``symbol_held``
   * - ``late_turn``
     - the solver turns the operands once more as the next slot loads
     -
     - ``slot_held``
   * - ``start_solve``
     - the rebuild decides a symbol solve at a rebuild start
     -
     - ``lone_solve``

Register widths
---------------

The stored values and some lane, despreader and rebuild registers are
narrower than their arithmetic, and their value ranges are the reason
(specification, section Value ranges and register widths). Each narrowed
register has an assertion in the RTL that the value it loads fits its
width, and every bench run evaluates them. ``make width-bounds`` derives
the ranges by enumerating the products of every sample and chip value and
of every amplitude and chip value, reads the widths from the RTL and fails
when a range does not fit. ``make width-bounds-bad`` runs it on eight
copies of the partition RTL under ``build/formal/width_twins``, each with
one register narrowed by one bit, and passes only when each fails on that
register alone.

The bench's largest values lie far inside the bounds, so a twin that is
one bit too narrow passes every case. ``make width-assertions-bad``
therefore runs one case on eight twins that each go far enough for that
case to reach, and passes only when each stops at its own assertion.

.. list-table::
   :header-rows: 1

   * - twin
     - fault
     - case
     - bench stops at
   * - ``kept``
     - the lanes store their values four times larger
     - ``core_reset``
     - ``stored_kept``
   * - ``product_q``
     - lane ``product_q`` of 14 bits
     - ``core_reset``
     - ``product_q_fits``
   * - ``absolute_q``
     - lane ``absolute_q`` of 17 bits
     - ``core_reset``
     - ``absolute_q_fits``
   * - ``product``
     - despreader product of 21 bits
     - ``workload``
     - ``product_fits``
   * - ``total``
     - despreader totals of 24 bits
     - ``core_reset``
     - ``total_fits``
   * - ``term_i``
     - rebuild ``term_i`` of 10 bits
     - ``replies``
     - ``term_i_fits``
   * - ``sums``
     - rebuild sums of 10 bits
     - ``both_resets``
     - ``sum_fits``

Test cases
----------

The reference model writes the bench's cases (``make cases``). ``make
cases-check`` copies the model into ``build/cases_check/fresh``, writes every
case there and fails on any difference from ``tests/cases``, so a committed
case always equals what the model gives. ``make cases-check-bad`` changes one
expected word of ``workload`` in a copy of the cases and passes only when
the comparison finds it. CI runs both, and ``make case-mutants``, which
must see ``trackers`` pass on a copy of the RTL and fail on the two tracker
mutants (Mutant survivors).

Checks on other views
---------------------

Each layout check can run on views other than the build's with the variables
below.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_HRX_DIR``
     - ``build/hrx``
   * - ``CHECK_HRX_RUN``
     - ``laurel_hrx``
   * - ``CHECK_HRX_SCAN_LOG``
     - ``logs/5_scan_stitch.log`` in ``CHECK_HRX_DIR``
   * - ``CHECK_HRX_DEF``
     - ``final.def`` in ``CHECK_HRX_DIR``
   * - ``XPROP_RTL_DIR``
     - ``rtl``
   * - ``XPROP_TB_DIR``
     - ``tb``
   * - ``XPROP_CASES``
     - ``tests/cases``
   * - ``CHECK_DIR``
     - ``build/checks``

``check-floorplan-top`` reads the final DEF, which also holds the clock tree,
hold buffers, antenna diodes and fill. The check leaves fill and decap out of
the utilization. On release 1.1 every item of the check read the same on the
placed and the final DEF, except utilization, which was 52.0% placed and
52.1% final, within the band of 49% to 54%.

Gating against the base
-----------------------

``make gating-compare`` runs the RTL and the ungated base of release 1.3
(commit fe3495f, copied from git with every module renamed) side by side in
one testbench and stops at the first core edge at which they disagree on a
report output, a port of any partition copy, or the enable, write, address,
write data or read data of a buffer or reference memory (the comparisons'
README, Comparisons against earlier RTL, section Gating comparison, gives
when each is compared). The peak memory's pins are left out since release
1.5 moved its accesses within the period, which the respin comparison and
the peak memory's assertions judge. It runs the ten committed
cases of ``COMPARE_CASES``, which leaves out ``absent_packets``, and eight
stimuli that ``tests/compare/stimulus.py`` derives from them: a user disabled in period 500 of a frame and one disabled between the
pass-1 and pass-2 lags, and core and stream resets, alone and together,
asserted in the cycles after the passes with a stream word at each edge
after the release. A reference read that the base makes for a pass that is
off is the one difference allowed. ``make gating-compare-bad`` runs the
same on a copy in which the partition's interface gate no longer opens for
a peak request, and passes only when a run finds a difference.

The base also carries the packet rules of commit f3be150, which discards the
packets for users 12 to 15 without a count, and of commit 9747479, which
counts a reference packet for those users that a header or a stream reset
cuts short and every payload word after its 16th. Against fe3495f alone,
``config`` and ``absent_users`` differ at the last status word, whose packet
count reads 11 in the RTL and 14 and 19 in the base. The copy therefore takes
each RTL file that a commit in ``COMPARE_BASE_PICKS`` (f3be150, then 9747479)
changed, and only when the copy's file equals the one of that commit's
parent. For both commits this is the configuration decoder alone, which the
base top still clocks from the free clock, so the check still sets gated
logic against ungated logic of the same function.

Respin against the folded RTL
-----------------------------

``make respin-compare`` runs the RTL beside the folded, unrecovered RTL of
commit f3be150 (``RESPIN_BASE``) over every case in ``tests/cases``, played
as in the gating comparison. The base takes the configuration decoder of
commit 9747479 (``RESPIN_BASE_PICKS``) in the same way as the gating base,
because on the decoder of f3be150 ``absent_packets`` counts 5 packets dropped
instead of 33. The top's outputs are compared in every cycle.
Each port group of ``u_corr0`` to ``u_corr3`` is compared only in the cycles
in which its receiver samples it, as ``tests/compare/sampled_cycles.tsv``
gives them after the schedule tables of the specification (Laurel-HRX block
specification, sections Schedule of a period, Partition schedule and
Partition ports). The broadcast timing, reset and test inputs and the scan
output are compared in every cycle and ``bc_sample`` in ``bc_cycle`` 0 to
511. The configuration, reference, peak request, peak response and rebuild
groups are compared when their valid or request bit is asserted, and that
bit in every cycle. A difference in any other cycle is counted as masked
and does not fail the check. Memory pins are not compared. The comparisons'
README (Comparisons against earlier RTL, section Respin comparison) gives
the table's format and the output.

While the RTL equals its base, the check passes by construction. It is meant
to judge the change that reschedules the partition's amplitude solver. That
change passes when every receiver samples what it sampled before, and any
change to a sampled value or cycle fails and must then go into the
specification, the table and the base together.

The check's own checks are run by three targets. ``make respin-compare-bad``
runs two faulty twins made by sed, one with bit 0 of the partition's entry
words in ``pk_rdata`` inverted and one with ``report_last`` also raised with
the header word, and passes only when each fails first in its own group
(``pk_response`` and ``report``). ``make respin-compare-masked`` runs a twin
that drives ``pk_rdata`` to all ones without ``pk_rvalid`` and inverts
``bc_sample`` while ``bc_cycle`` is 512 to 599, and passes only when every
run agrees and masked differences appear in both groups and no other. ``make
respin-table-bad`` passes only when the port checks refuse four faulty
tables, each with a reason.

The runs below are of commit 858cb51 on a machine shared with other jobs,
four runs at a time. The first six ran in turn after ``build/compare`` was
emptied, so each time includes the builds that its target needed.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``make gating-compare``
     - PASS, 18 runs agree
     - 184
   * - ``make gating-compare-bad``
     - 16 of 18 runs differ, first at ``u_corr0.pk_rdata`` (``u_corr2`` in
       ``trackers``), ``counts`` and ``absent_users`` agree
     - 138
   * - ``make respin-compare``
     - PASS, 10 runs agree, 108 ports, no masked difference
     - 112
   * - ``make respin-compare-bad``
     - PASS, each twin differs in 10 of 10 runs, first at ``pk_rdata`` of
       ``u_corr0`` in period 16, cycle 438, and at ``report_last`` in
       period 16, cycle 570
     - 160
   * - ``make respin-compare-masked``
     - PASS, 18,011,584 masked differences in ``pk_response`` and 2,642,500
       in ``bc_sample``
     - 96
   * - ``make respin-table-bad``
     - PASS, a group removed, a qualifier misnamed, a range beyond cycle 599
       and an unreadable sampled column each refused
     - 1
   * - ``make COMPARE_DIR=build/compare/nopick COMPARE_BASE_PICKS=
       build/compare/nopick/good/Vcompare_tb``, then
       ``tests/compare/run_compare.py`` on ``config`` and ``absent_users``
     - both differ at edge 324006 on ``report_data`` (current b, base e and
       13)
     - 33
   * - the base copy with ``COMPARE_BASE_PICKS=8954cb8``
     - refused, ``laurel_corr_schedule.sv`` differs between fe3495f and
       8954cb8^
     - 1
   * - the response twin with ``RESPIN_RESPONSE_EDIT`` set to an edit that
       matches nothing
     - refused, the edit did not match
     - 0

The respin comparison takes 20 s to build and 91 s for the ten cases, against
18 s and 166 s for the 18 runs of the gating comparison.

At commit d18d1dc, with both bases on the decoder of 9747479, ``make
respin-compare`` passed its 11 runs in 130 s after a build of 32 s and
``make gating-compare`` its 18 runs in 223 s after a build of 33 s. With
``RESPIN_BASE_PICKS`` empty, ``absent_packets`` differed at edge 324006 on
``report_data`` (current 21, base 5).

Power of the hierarchy
----------------------

Sign-off measures the workload power of the partition at ``dut.u_corr0``
alone, and counts every copy of the partition in the top at that figure.
Clock gating and the data of each lane can make the four copies differ, so
``make power-sum`` measures each copy and the top's own cells from one
gate-level run, and ``make power-breakdown`` shows where each level's
sign-off figure goes.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Time
   * - ``make power-sum``
     - workload power of ``u_corr0`` to ``u_corr3`` and of the top's own
       cells, summed and held against the limit
     - about 9 min (3 min build, 4.5 min run)
   * - ``make power-sum-bad``
     - the summing step alone on the measured table with ``u_corr2``
       trebled, which must fail
     - 1 s
   * - ``make power-breakdown``
     - each level's sign-off power split into clock, register, logic, SRAM
       and leakage groups, in ``build/power/breakdown_NAME.rst``
     - 30 s
   * - ``make power-breakdown-bad``
     - the partition's breakdown against a report whose ``power_mw`` is 5%
       above its instances, which must fail
     - 20 s
   * - ``make power-breakdown-compare``
     - the breakdowns set group by group against those in
       ``POWER_BASE_DIR`` (``build/power/base`` by default)
     - 1 s
   * - ``make enable-flops``
     - the partition's flip-flops that keep an enable multiplexer, by group,
       from ``ENABLE_NETLIST`` (``build/corr/synth.v`` by default), which
       fails when a flip-flop name lacks the generic cell of synthesis
     - 1 s
   * - ``make enable-flops-bad``
     - the same on a copy with the suffix of one flip-flop removed, which
       must fail
     - 1 s

Both checks read the sign-off runs in ``POWER_RUNS``
(``build/signoff`` by default) and the levels in ``CHECK_CORR_DIR`` and
``CHECK_HRX_DIR``. ``POWER_BENCH`` and ``POWER_CASES_ROOT`` give the
testbench and the folder that holds ``tests/cases``, which must be those of
the netlists' release, because the report words of the cases change with
the RTL.

Summed power
~~~~~~~~~~~~

The check fails when the sum is above 48.0 mW (``POWER_LIMIT_MW``), when the
SAIF sets fewer than 95% of the signal pins of any instance, when the
gate-level workload does not end with ``BENCH PASS``, or when the run's core
clock is more than 1% off the signed-off 8.68 ns.

The testbench's workload runs in Verilator on the routed netlists, the top's
``final.v`` with the partition's ``final.v`` in all four slots, at the
signed-off period. The cell models are written from the typical Liberty by
Yosys ``read_liberty``, except the clock gate ``sg13g2_slgcp_1``, which
``read_liberty`` leaves out and whose latch and AND gate are written by hand.
The SRAMs use the kit's behavioural models. Every state starts at 0, as in
sign-off's own run. Only the nets of the two netlists are traced, and
``flow/power_saif_pins.py`` then gives each cell pin its net's counts in one
SAIF file per instance, which is exact for a run without cell delays. The
top's netlist is renamed and run inside a wrapper of the top's name, so its
scope in the SAIF is ``dut/u_netlist``.

Each instance is measured in its own OpenSTA session in ``openroad``, with
the typical Liberty of the cells and SRAMs, the level's layout and typical
extraction, the port loads and drivers of the functional SDC and
``read_saif -scope`` at that instance. The top's session reads the
partition's abstract Liberty, in which the partition has no power. The
layout and extraction are sign-off's ``layout/final.odb`` and
``parasitics/typ_1p20V_25C.spef`` when that run read the level's DEF, and
the flow's ``final.def`` and ``final.spef`` otherwise.

Note that the sessions define no clock and read copies of the SRAM and
partition Liberty files whose clock-to-output arcs are combinational. The
timer passes activity on only from pins that are not clocks, and never
across a clock-to-output arc of a cell without a register model, so with
the clocks of the SDC or the kit's arcs the memories' read data, the
partition outputs and the logic behind them take no activity. With the full
SDC, 7% of the top's pins lost their activity in this way. The port loads
and drivers come from the SDC resolved on the level in a session of their
own (``build/power/sum/sessions/NAME_ports.sdc``).

When sign-off runs of both layouts are at hand, the output sets the
measured ``u_corr0`` against the partition's ``power_mw``, and the top's own
cells against the top's ``power_mw`` less four times the partition's, and
the check fails on a difference above 3%.

Breakdown of sign-off's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown reads ``power/instances.tsv``, ``activity/activity.tcl`` and
``report.json`` of each level's run and traces clocks and enables in the
level's netlist. Every group except leakage is the internal and switching
power of its instances, so the groups add up to the run's ``power_mw``, and
the breakdown fails on a difference above 1%.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
   * - clock tree buffers
     - cells named ``clkbuf_*`` or ``clkload*``
   * - clock gates
     - ``sg13g2_slgcp_1``
   * - register clock pins
     - each register's power with every pin but the clock stopped
   * - registers by unit
     - the rest of each register's power
   * - combinational logic by unit
     - logic cells, each with the unit of the registers it feeds
   * - SRAM
     - each memory instance
   * - partitions (top only)
     - four times the partition's own ``power_mw``
   * - leakage
     - every instance

The clock-pin share comes from an OpenSTA session on the run's own inputs,
which reports the registers once with the run's activity and once with the
toggle rate of every pin but the clock at zero and its duty kept. A unit is
the first hierarchical name, with ``g_lane[l]`` and ``g_element[e]`` kept. A
logic cell belongs to the unit of the nearest registers that its output
reaches through logic, where clock gates and SRAMs count as registers and
the pins of a partition as a unit of their own (``u_corr0 pins``), and the
unit with the most fan-out cells at that depth wins a tie. A cell whose
output reaches no register takes the unit of the nearest registers behind
it. A register is gated when its clock pin hangs behind a clock gate through
buffers only, and it has an enable multiplexer when the cell that drives its
D pin has more than one input and takes the register's own Q.

Area by unit and class
----------------------

``make area-breakdown`` measures the standard-cell area of both levels by
unit and by class at four stages: the synthesized netlist, the same netlist
with each flop at the size of its scan twin (the scan-ready area that the
outline rule starts from), the scan-stitched layout and the routed layout.
It also reads the netlists of ``make unit-sizes``, in which every cell's
unit is known from its instance path, and reports how much of their area
the unit rule puts in another unit, so you must run ``make unit-sizes``
first. Its last step applies the outline rule of the specification
(section Floorplan) to the measured areas and gives the parts of the top
die, the worth of one point of partition area in the top die, and the
partition area that a top die of ``AREA_TARGET_DIE`` needs. The classes and
the unit rule are given in the run record Area of release 1.4, section
Method.

The run fails on a missing input, a netlist or DEF statement that it cannot
read, a cell without a LEF view or a known function, a pin that the LEF
lacks, a register outside every unit, a routed netlist whose cells differ
from its DEF's, a table that does not add up to its level's cell area, and
an outline rule that does not give the frozen dies.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Time
   * - ``make area-breakdown``
     - both levels into ``build/area/area_laurel_corr.txt`` and
       ``area_laurel_hrx.txt`` (with JSON twins), and the top die into
       ``area_outline.txt``
     - 25 s
   * - ``make area-breakdown-bad``
     - the partition with a netlist that holds an unknown statement, and
       with a routed DEF that lacks one inverter, each of which must fail
     - 15 s

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``AREA_CORR_DIR``, ``AREA_HRX_DIR``
     - ``build/corr``, ``build/hrx``
   * - ``AREA_TOP_DIR``
     - ``AREA_HRX_DIR``, or another routed top built from it, such as
       release 1.4's ECO top in the run record Area of release 1.4
   * - ``AREA_UNIT_DIR``
     - ``build/units``
   * - ``AREA_PARTITION_LEF``
     - ``AREA_CORR_DIR/abstract/laurel_corr.lef``
   * - ``AREA_TARGET_DIE``
     - 12,477,000 um2

Frozen release
--------------

The routed layouts of a release are frozen so that a rebuild can be shown to
give the same layouts, and so that a later metal-only ECO starts from
exactly the released top. The masks are made from the merged GDS that
``flow/gds_merge.py`` writes from the DEF and the GDS of the cells, the SRAMs
and the partition, so the frozen file holds the SHA-256 of both levels'
routed DEFs and the digests of the top's merged GDS, layer by layer. ``make
release-freeze`` writes the file, and ``make release-check`` recomputes every
figure and compares it with the file. Both read the files where they stand,
never start the flow, and exit non-zero on any difference, a missing or
unreadable input or a line that they cannot read. Logs go to
``build/checks/freeze``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make release-freeze``
     - writes the size and SHA-256 of ``final.def`` in ``FREEZE_CORR_DIR``
       and ``FREEZE_HRX_DIR`` and the digests of ``final.gds`` in
       ``FREEZE_HRX_DIR`` into ``RELEASE_FROZEN``
   * - ``make release-check``
     - recomputes the same figures and compares them with
       ``RELEASE_FROZEN``
   * - ``make release-check-bad``
     - ``release-check`` against a copy of ``RELEASE_FROZEN`` in which the
       first digit of the Via4 digest (66/0) is changed, which must fail on
       that layer

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FREEZE_CORR_DIR``
     - ``build/corr``
   * - ``FREEZE_HRX_DIR``
     - ``build/hrx``
   * - ``RELEASE_FROZEN``
     - ``flow/frozen/release_1_5_1.sha256``
   * - ``RELEASE_FREEZE_NOTE``
     - the text on the ``Layout`` line of the frozen file, by default
       ``routed layouts of build/corr and build/hrx``

``make signoff`` runs ``release-check`` and ``release-check-bad`` on the
layouts that it has built. ``flow/frozen`` keeps the file of each release
from 1.5 on, and ``RELEASE_FROZEN`` names the latest. Release 1.5.1 keeps
release 1.5's partition, so both files hold the same ``laurel_corr`` line.
Without the file both steps fail, as they did at commit e302cc5::

   release_check: FAIL: flow/frozen/release_1_5.sha256 does not exist
   release-check-bad: flow/frozen/release_1_5.sha256 is missing

The frozen file
~~~~~~~~~~~~~~~

The file begins with comment lines that name the command that wrote it, the
layout (``RELEASE_FREEZE_NOTE``) and the input files. The lines after them
are listed below. The file is never edited by hand.

.. list-table::
   :header-rows: 1

   * - Line
     - Contents
   * - ``form VERSION``
     - the version of the digests' text form, ``DIGEST_FORM`` in
       ``flow/gds_layers.py``
   * - ``def LEVEL BYTES SHA``
     - the size and SHA-256 of the routed DEF of ``laurel_corr`` and of
       ``laurel_hrx``, one line each
   * - ``hierarchy CELLS INSTANCES SHA``
     - the hierarchy digest of the top's GDS, with its cell and instance
       counts
   * - ``layer GDS NAME SHAPES SHA``
     - for each layer and datatype of the top's GDS, its kit name, shape
       count and digest

A change to the text form of shapes or instances must raise ``DIGEST_FORM``,
and the release must then be frozen again, because the check fails on a file
of another form. The partition's GDS has no lines of its own, because its
shapes are part of the top's merged GDS.

A DEF is hashed as written, since it holds no date or tool version. The GDS
holds the time of writing in its library header and in the header of every
cell, so it is frozen by its digests, not by its bytes (section Runs of
release 1.4).

``release-check`` fails, naming each item, when a DEF's SHA-256, the
hierarchy digest or a layer digest differs, or when an item is in only one
of the file and the layouts. It also fails when the frozen file is missing,
has no ``form``, ``def``, ``hierarchy`` or ``layer`` line, or has a line that
it cannot read, and when a DEF or the GDS is missing, empty or unreadable.
It cannot say which shapes differ, since the file holds digests only. To
find them, compare the rebuilt top with a copy of the frozen one (section
GDS layer digests).

GDS layer digests
~~~~~~~~~~~~~~~~~

``flow/gds_layers.py`` runs in the Python that ``PYTHON_EXE`` names, which
has KLayout's ``klayout.db`` module. It gives each layer and datatype of a
GDS file a SHA-256 over the cells in name order, where each cell's shapes on
that layer are written as text and sorted, so the order in which the shapes
were written does not count. A rectangle reads the same as a box or as a
four-point boundary. Other polygons, paths and texts (string, position,
orientation and size) are taken as written, and shapes are not merged, so
the same area drawn as other shapes is a difference. A second digest covers
the hierarchy: the name of every cell and, for each instance, its cell, its
placement and the instance name that the DEF reader stores with it. The
digest alone is written by ``flow/gds_layers.py --layers LYP digest GDS``.

The router's vias are cells of their own in the merged GDS (for example
``VIA_Via2_YX``, or ``VIA_via4_5_2200_440_1_5_410_410`` in the power grid).
A leaf cell whose shapes all lie on the metal and via layers, Metal1 to
TopMetal2, is taken as a via. Its instances are counted as shapes of the
cell that places them, on each layer of the via, and the via cells are left
out of the hierarchy digest. A moved Via4 therefore shows as its cuts on
Via4 and its pads on Metal4 and Metal5, and a Via2 that an ECO adds shows on
Metal2, Via2 and Metal3 only. Every standard cell and fill cell of the kit
has front-end layers, and so has every contact cell of the SRAMs, so these
stay in the hierarchy.

A metal-only ECO may change Metal1 to Metal4 and the vias between them
(Via1 to Via3) and nothing else. The script's ``compare`` command checks
this on the ECO's GDS against the released top's, layer by layer. No make
target runs it, so you run it in that Python with the kit's layer
properties, for example::

   $PYTHON_EXE flow/gds_layers.py \
       --layers $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
       compare released/final.gds eco/final.gds

It takes the layer numbers that may change from the kit's KLayout layer
properties. It fails when the kit does not name every layer of the first two
rows below, or gives one number to a layer that may change and to one that
may not. Every datatype of those numbers (drawing, pin, text, res and any
other) may differ. The output has a row for each layer with the shapes of both files
and those removed and added, and names the cells changed on the ECO's
layers.

.. list-table::
   :header-rows: 1

   * - Layers
     - In release 1.3's top
     - ECO
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (8, 19, 10, 29, 30,
       49, 50)
     - 8/0, 8/2, 8/25, 8/29, 19/0, 10/0, 10/2, 10/25, 10/29, 29/0, 30/0,
       30/2, 30/25, 30/29, 49/0, 50/0, 50/2, 50/25
     - may change
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 (66, 67, 125,
       126, 133, 134)
     - 66/0, 67/0, 125/0, 126/0, 126/2, 126/25, 133/0, 134/0, 134/2,
       134/25
     - must be equal
   * - front end and marker layers
     - Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0, DigiBnd 16/0, SRAM 25/0,
       NWell 31/0, TEXT 63/0, Recog.diode 99/31, prBoundary 189/4, and
       235/4, which the kit does not name
     - must be equal
   * - hierarchy
     - cells, instances and their placements
     - must be equal

The comparison fails on each layer outside the first row whose digests
differ, naming the layer, the shapes removed and added, the cells that hold
them and a few of the shapes, and on every cell that is found in one file
only or whose instances differ. It does not check DRC, LVS, connectivity or
timing. Changes on the ECO's layers pass in any cell, including the
partition and the kit's cells, and the output lists those cells so that you
can see a change outside ``laurel_hrx``. The DEF is not compared.

Runs of release 1.4
~~~~~~~~~~~~~~~~~~~

Release 1.4 froze its top alone. The target ``base-freeze`` wrote the
SHA-256 of the top's DEF and the digests of its GDS into
``flow/frozen/base_1_4.sha256``, ``base-check`` and ``base-check-bad``
checked the top against it, and ``eco2-layers`` ran the comparison above on
ECO 2's GDS, with ``eco2-layers-bad`` on four changed copies of the top.
These targets left the build with ECO 2, and commit 99337eb still holds
them.

The runs below are of commit 38c7df7 on the routed top of release 1.3,
copied into ``build/hrx``, with ``PYTHON_EXE`` set to a Python 3.11 with
KLayout 0.30.12. Of the top's 494 cells, 184 were vias (86 of the router in
the top and the partition, 98 inside the SRAMs), and the check compared 310
cells with 521,436 instances and 2,785,403 shapes, with the vias counted as
shapes, on 39 layers. A comparison took 30 to 40 s, 15 to 19 s to read and
digest each file, and up to 1 GB of memory.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``make base-freeze``
     - wrote the DEF's checksum and the digests of the hierarchy and 39
       layers
     - 17
   * - ``make base-check``
     - PASS, and PASS again with ``BASE_HRX_DIR`` set to the earlier build,
       whose GDS bytes differ
     - 17
   * - ``make base-check-bad``
     - ``layer Via4.drawing 66/0: SHA-256 differs (301798 shapes frozen,
       301798 shapes now)``
     - 17
   * - ``make base-check BASE_HRX_DIR=...``, a DEF copy with one fill cell
       moved 0.48 um
     - ``final.def: SHA-256 differs``
     - 17
   * - ``make eco2-layers ECO2_HRX_DIR=...``, the earlier build
     - PASS, 39 layers equal
     - 31
   * - ``make eco2-layers``, without an ECO build
     - ``build/eco2/hrx/final.gds is missing``
     - 0
   * - ``make eco2-layers-bad``
     - all four copies as expected, below
     - 162

The copies of ``eco2-layers-bad`` gave these verdicts.

.. list-table::
   :header-rows: 1

   * - Copy
     - Verdict
   * - 0.2 um by 1 um on Metal2 at the die's centre
     - PASS, 38 layers equal and Metal2.drawing 10/0 changed (1 shape
       added), in ``laurel_hrx``
   * - 2 um square on Metal5 at the die's centre
     - ``FAIL: layer Metal5.drawing 67/0: 1 shape differs (0 removed, 1
       added) in laurel_hrx``
   * - ``VIA_via4_5_2200_440_1_5_410_410`` at (23.68, 11.34) um moved 0.48
       um east
     - ``FAIL: layer Via4.drawing 66/0: 10 shapes differ (5 removed, 5
       added)`` and ``FAIL: layer Metal5.drawing 67/0: 2 shapes differ``,
       with Metal4.drawing changed and allowed
   * - ``sg13g2_buf_2`` (``input6734``) at (1353.60, 11.34) um moved 0.48 um
       east
     - ``FAIL: hierarchy: cell laurel_hrx: 2 instances differ (1 removed, 1
       added)``

Rebuilt layouts had given the same DEF before, in release 1.1 and in release
1.3, whose top DEF (``6dc75c99d4f521d0...``) was the same in the release run
and in an earlier build. The GDS of the release run and that of the earlier
build of the same DEF differed in 2,970 bytes, all in the 495 headers that
hold the time of writing, and so had other SHA-256 sums
(``683b1728dc7d57a8...`` and ``c9b6319306a8e036...``), while every layer
digest and the hierarchy digest of the two were equal.

``make base-freeze`` then wrote ``flow/frozen/base_1_4.sha256`` from the base
of release 1.4 (commit 471e594). ``make base-check`` in a fresh clone of that
commit, which rebuilt the top in an empty build folder, passed: the DEF, the
hierarchy and all 39 layers were equal. ``make eco2-layers`` on the first
ECO 2 layout passed with the hierarchy and 32 layers equal and seven changed
on the ECO's layers (Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4
drawing), all in the top cell ``laurel_hrx``.
