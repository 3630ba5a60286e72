Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
Laurel-HRX block specification, and the test or run that covers it. Test names
are runs of the top-level testbench (``+test=NAME``) or make targets.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pass 2 handles delays 432 to 447 in the next frame's periods 0 to 15.
       With settings switched at the frame start, a far user at delay 440 is
       correlated against the next frame's page, a near user at 447 is rebuilt
       with the wrong chips, and the readout meets pass-2 peaks that do not
       exist yet.
     - high
     - Settings are captured once in period 32 and held until period 32 of
       the next frame, after pass 2, cancellation and readout of the frame
       have finished.
     - ``frames``, ``config``
   * - R2
     - A near user with four symbols has near-equal M at t, t + 32, t + 64
       and t + 96. One rebuild cleans only the first symbol, and "M passes
       the best" can pick any of the four peaks.
     - high
     - The arrival is the largest local maximum in the 32 delays from the
       first threshold crossing, and the burst is rebuilt symbol by symbol.
     - ``replies``, ``workload``
   * - R3
     - A near user at delay 100.5 puts half of each chip into two samples, so
       a one-tap rebuild leaves about half its energy.
     - medium
     - Each symbol is rebuilt over two taps with amplitudes from a 2x2 solve
       with coefficients written by the host.
     - ``replies``, ``frames``, ``make residual``
   * - R4
     - A stream reset just before the core samples clears the toggle, which
       the core reads as a new word, and the packet parser resumes mid-packet.
       After a core reset alone, taking the first word depends on the
       toggle's parity.
     - medium
     - The toggle changes only at stream edges and a stream reset holds it,
       so a reset never reads as a new word. The core takes a word and closes
       an open packet from one sample of the in-reset bit, so a word is taken
       once or lost in either order of arrival of the two bits. The stream
       side takes no word and clears its toggle while the core is in reset,
       and an interrupted packet is dropped and counted.
     - ``core_reset``, ``both_resets``, ``make stream-bench`` with the two
       bits delayed apart, and ``make stream-bench-bad``
   * - R5
     - Peak entries of a silent or disabled user keep old contents, so its
       report differs between gate-level runs from random starts.
     - medium
     - The report fields of a user that was not found are zero, and no
       unwritten entry reaches a report or the rebuild.
     - ``sets``, gate-level simulation from random starts
   * - R6
     - Periods start 600 cycles apart whatever arrives, so a dropped set does
       not move the throughput figure.
     - medium
     - Status words count sets received, flagged and dropped; the figure
       divides by the sets processed.
     - ``sets``, ``workload``
   * - R7
     - The partition was sized from an average cell, not from its registers.
     - medium
     - Sizes are derived from a register count and replaced by trial
       synthesis.
     - trial synthesis run in runs/
   * - R8
     - About 50 partition pins face the reference memory and can only be
       reached on Metal5 over it.
     - medium
     - Pins are placed east of the reference memory and its halo.
     - floorplan check, global-route congestion map
   * - R9
     - Port delays of 10.4 and 3.9 ns are 16 ps and 6 ps short of 40% and 45%.
     - medium
     - The constraints compute the delays from the periods.
     - sign-off early run (sdc)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A user with 8 symbols at delay 300 has symbols up to delay 524, which
       is delay 12 of the next frame, where its tail is taken as the arrival.
     - medium
     - The interface requires the last symbol to start by delay 447, and
       each user is searched only up to 447 - 32 x (S - 1).
     - ``frames``
   * - S2
     - The first local maximum of a strong chirp is a sidelobe 29 samples
       early (8% of the peak), which is above a low detection threshold but
       below the cancellation threshold, so the range is early and the user
       is not cancelled.
     - high
     - The largest local maximum within the 32 delays from the first
       crossing is the arrival, and a later one restarts the rebuild.
     - ``replies``
   * - S3
     - An arrival at t - 0.4 is rebuilt over taps t and t + 1, which leaves
       the part at t - 1 in the buffer.
     - medium
     - The pair is (t - 1, t) when M(t - 1) exceeds M(t + 1), and (t, t + 1)
       otherwise.
     - ``frames``
   * - S4
     - Rebuild amplitudes of frame n + 1 overwrite frame n's pass-2 entries
       before the readout reaches them.
     - medium
     - Every user is read out in periods 528 to 539, before the first write
       of frame n + 1 in period 544.
     - ``frames``
   * - S5
     - A user that turns near is despread in pass 2 from the cancellation
       residue.
     - medium
     - The despreader works in the pass that reports the user in this frame,
       decided by the pass-1 near mark.
     - ``frames``
   * - S6
     - The next symbol's amplitudes arrive while the current ones are in use,
       and a 12-bit pair leaves no room for a second one.
     - medium
     - Amplitudes are 8-bit, and the pass-2 entry holds two sets, one for
       even and one for odd symbols.
     - ``replies``

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The despreader worked at the previous frame's arrival. A user whose
       range changes by a few samples between frames is despread off its
       peak, and its telemetry bits are noise.
     - medium
     - The despreader uses this frame's arrival of the reporting pass.
     - ``frames``
   * - F2
     - The stream side took words while the core was in reset, which breaks
       the rule that no port accepts a transfer while the logic behind it is
       in reset.
     - low
     - A core-ready flag gates the stream side.
     - ``core_reset``

Review at RTL freeze
--------------------

The layout changes made after the freeze (Metal5 straps over the logic,
fixed outlines, the partitions' spacing and the stage after routing) were
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - A Metal5 strap over a rail of its own net joins it only in the via
       stacks under the TopMetal1 straps, 75.6 um apart, so it carries almost
       no current. At a 22.68 um pitch the straps would take 25% of the
       partition's Metal5 tracks, which carry 1,160 of its long nets.
     - medium
     - One VDD and one VSS strap each TopMetal1 pitch, each over a rail of
       its own net, joined by stacks under the TopMetal1 straps only; their
       current and track cost are derived in the specification (section
       Power grid): 7 tracks a strap, 7.4% of the partition's Metal5
       capacity measured at global route.
     - ``make check-floorplan`` (strap placement), global route of
       commit 9019c30 (Metal5 capacity), clean ``make signoff`` (grid and
       drop of each level)
   * - Z2
     - The 40 um channels between partitions repeat out of phase with the
       TopMetal1 pitch, so rails and Metal5 straps in most channels would end
       unconnected at a partition on each side.
     - medium
     - The channels hold no rows: each partition's 20 um halo covers its
       half of the 39.84 um channel.
     - ``make check-floorplan`` (rows in the channels), sign-off's grid
       check, CI's placed check (unconnected supply)
   * - Z3
     - A 40 um channel is 83.33 sites, so the second and third partitions
       stand 0.16 and 0.32 um off the top's track grid and their pins meet the
       tracks differently from the first copy's.
     - medium
     - Channels of 39.84 um (83 sites); every partition origin on the top's
       site, row and track grid.
     - ``make check-floorplan`` (partition origins)
   * - Z4
     - With the die locked, each cell that a repair adds raises utilization,
       so a fixed outline and a fixed utilization cannot both hold.
     - low
     - The die area is a locked maximum, and the floorplan check holds
       utilization to a band of 50% to 55% (partition) and 49% to 54%
       (top) and reports the figure. The proposal to change to exactly
       square and 2:1 dies was not taken, because it would lower
       utilization to about 52.7% and 51.7%.
     - ``make check-floorplan`` (die, core, utilization)
   * - Z5
     - If repair after routing and fill share one stage, a later ECO either
       edits that stage or starts after fill, with no free sites.
     - medium
     - A timing ECO stage (``10_eco``) on the routed database, then fill
       and the final views as a stage of their own (``11_finish``).
     - the timing ECO stage of every build, and its trial on a copy of the
       partition under tighter constraints in release 1.1
       (``runs/eco_repair.rst``); ECO 1 in release 1.2, which started from
       the routed top before fill and ran the finishing stage again
       (``runs/eco1.rst``)


Review of ECO 1
---------------

The plan's section on release 1.2 (status counts per report, as ECO 1) was
reviewed by working cases through the change and its ECO rules. Release 1.3
folds the change into the RTL, model and testbench, so the bench's runs and
the count proofs now cover these rows on the mainline, and the ECO's own
checks (E3, E5) stand for release 1.2 only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A clear local to the counts, at the frame mark, empties frame n's
       counts about 80 periods before report n reads them, so each report
       shows about 80 sets instead of 512.
     - high
     - The cut of each count is the formatter's capture of its status word.
       The two capture strobes are decoded from the schedule's cycle,
       period, ``framed`` and ``has_previous`` and reach the counts as
       single-cycle paths, with their repeaters counted in the ECO's goals.
     - ``counts`` (events in and after each cut cycle), the count check of
       every run; in release 1.2 also sign-off's slack and goals on
       ``laurel_hrx_eco1``
   * - E2
     - Four 16-bit counts do not fit one status word, and a reader fitting
       them into one would stop the set counts at 255, below the 512 of a
       normal report interval.
     - medium
     - The two status words keep their released layout, each count 16 bits
       and each stopping at 65,535 (interface specification, Reports).
     - ``workload`` (600 core cycles a set)
   * - E3
     - Replacing the counts' next-state logic removes start cells, and
       upsizing a locked start cell overlaps its neighbour, so the
       legalizer moves it. A new register or clock gate changes the clock
       tree.
     - medium
     - New gates in front of the existing logic, repairs on new cells only,
       start cells locked while the new ones are legalized, no register or
       clock gate added, so the frozen table needs no exception.
     - sign-off's frozen check (cells added, removed, resized, moved and
       nets rerouted)
   * - E4
     - The set counts reach 65,535 only after 65,536 periods without a mark
       (about 39 million cycles), too long for a bench run. The packet
       count reaches it within one interval, since every stray payload
       word is a drop.
     - medium
     - The packet count's stop is run in the testbench, and the set counts'
       stop is proved on the RTL.
     - ``counts`` (packet count), ``make count-proofs`` (``make
       eco1-proofs`` on the patched copy in release 1.2)
   * - E5
     - With only the ECO's sign-off run on the ECO top, flat timing, scan
       shift, the four-state run, TM2.bR, the summed IR drop and the
       utilization band would be measured on the release 1.1 top, not on
       the one handed off.
     - medium
     - ``make signoff`` runs those checks on the ECO top, and the
       correlation checks on the base layouts of the same build, as the
       specification says.
     - the release 1.2 run (``runs/release_1_2.rst``)


Review of the power recovery
----------------------------

The plan's section on release 1.3 (workload power recovery, on a respin
that folds in ECO 1) was reviewed by working cases through the gated
schedule, the power goals and the locked judge.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - In cycle 511 pass 2 reads buffer 7 at tap 31, and the word reaches the
       lane multipliers up to five cycles later, while the same cycles carry
       the cancellation's read at the buffer pins and the rebuild products.
       Gating lanes, pipelines and broadcast in cycles 512 to 599 drops up
       to four taps of each pass-2 sum, and 88/600 overstates the saving.
     - high
     - Each group is gated only in the cycles in which no reader uses it,
       derived from the schedule group by group (specification, section
       Power, tables of gates and the cycles in which they open). A gated
       register holds the ungated value in every cycle that a reader uses
       it. The lanes keep their existing gate, which opens through the
       pipeline's tail.
     - the locked bench on the RTL and on the netlists (every run), ``make
       gating-compare`` (ports and memory pins against the base RTL, cycle
       by cycle)
   * - P2
     - A user disabled in period 500 of frame n is still on in the copy
       that pass 2 uses for frame n's late delays in periods 512 to 527, so
       a lane gate that follows the live enable or the mark loses a far
       arrival.
     - high
     - No lane is gated by a user enable in release 1.3 (the workload
       enables every user, so it would save nothing). The lanes load by
       the pass flags that the broadcast carries for each pass.
     - ``make gating-compare`` with a user disabled across a frame
       boundary and one disabled between the two lags
   * - P3
     - Goals set as each level's figure less its estimated savings add up
       to 49.5 mW, which passes at 12.4% below release 1.2, and sign-off
       counts one partition copy four times although gating can make the
       copies differ.
     - medium
     - The top's goal is 48.0 mW, the partition's goal is its derived share
       (9.58 mW), and ``make power-sum`` measures the four copies and the
       top's own cells and fails above 48.0 mW.
     - the release 1.3 run, ``make power-sum-bad``
   * - P4
     - With only the testbench locked, a change to the model rewrites both
       the stimulus and the expected words, so the base and the release
       could be measured on different activity.
     - medium
     - The testbench and the events and expected words of release 1.2's
       cases are locked, and CI writes the cases again from the model and
       fails on any difference from the committed ones, so a change to the
       model cannot move the workload.
     - the lock check in CI, ``make cases-check`` and ``make
       cases-check-bad``


Review of the spare cells and ECO 2
-----------------------------------

The plan's section on release 1.4 (spare cells, and ECO 2 as a metal-only
change) was reviewed by working packets through the decoder before and
after ECO 2, the spares through the flow, and the metal-only checks. Its
rows are numbered apart from the earlier review's S rows.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the new register loaded only at register headers and applied to
       every drop, a host writes user 13's registers and then a reference
       packet for user 5 is closed early by the next header, and that real
       drop is masked. Payload words outside a packet after a user-13 write
       would be masked too.
     - high
     - The reference header for users 12 to 15 is masked by gates on the
       header word in its own cycle. The register is loaded at every header
       (1 only for a register header at 0x1C0 to 0x1FF) and masks only the
       drop of a register packet's payload word. Incomplete packets and
       words outside a packet still count, and the interface states where
       each kind's drop is counted.
     - Run in release 1.4: the ECO's case ``absent_users`` on the patched
       copy (each ordering), ``make eco2-proof`` and ``make
       eco2-proof-bad``, ``make eco2-plan-bad`` (a register that loads only
       at absent-user headers). In the mainline: ``absent_users``, the
       packet rule proof in ``make count-proofs`` with its twins in ``make
       count-proofs-bad``, ``make decoder-bench`` and ``make
       decoder-bench-bad``
   * - S2
     - The partition core holds about 644,000 um2 of cells at 53%. Spares of
       1% to 2% add 0.5 to 0.9 points, and a utilization figure that left
       them out would pass a level above its band.
     - medium
     - The floorplan check counts every placed cell, spares included, and
       the spare count keeps each level in its band. The placed-cell figure
       against the planned size gives the spares apart.
     - ``make check-floorplan`` and ``make check-floorplan-top`` on the
       base of release 1.4
   * - S3
     - ``[frozen]`` compares databases, but masks are made from the merged
       GDS, so a merge or stream-out difference on a base layer or on
       Metal5 and up would not be seen.
     - medium
     - The block's only fill is filler cells in the rows (no metal fill).
       A layer-by-layer comparison of the base GDS with the ECO GDS fails
       on any difference outside Metal1 to Metal4 and Via1 to Via3.
     - Run in release 1.4: ``make eco2-layers`` in the release run, ``make
       eco2-layers-bad`` (four faulty copies, run on release 1.3's top). In
       the mainline: ``make release-check``, whose file holds the digest of
       every layer of the top's GDS, and ``make release-check-bad``
   * - S4
     - make signoff rebuilds the base. If a tool update moves one cell, the
       ECO still passes ``[frozen]`` against the rebuild while its masks no
       longer fit the released base layers.
     - medium
     - Checksums of the released base's routed DEF and of each layer of
       its GDS are committed, and make signoff stops before the ECO when
       the rebuilt base differs.
     - Run in release 1.4: ``make base-check`` in the release run (and in
       a fresh clone of the freeze commit), ``make base-check-bad``. In the
       mainline: ``make release-check`` and ``make release-check-bad``, which
       ``make signoff`` runs on both levels' layouts (the next release writes
       their file)
   * - S5
     - The locked cases of release 1.3 expect a drop for every packet to
       users 12 to 15, which the ECO build no longer counts, so the ECO's
       bench would fail on them, or a rewrite of the cases would fail CI's
       comparison.
     - medium
     - The patched model writes the ECO's cases into the ECO's copy, and
       the ECO's bench runs on those. The locked cases judge the base.
     - the ECO's sign-off bench (``laurel_hrx_eco2``) in the release 1.4
       run. In the mainline: ``absent_users`` and ``config`` among the
       locked cases, which the model writes


Review of the area recovery of release 1.5
------------------------------------------

The plan's section on release 1.5 (ECO 2 folded, the top die at least 5%
smaller, no change of function) was reviewed by moving peak memory accesses
through the period, removing a register that only copies another, and
working the folded packet rule through its count's stop.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A new map puts a solve write in a cycle that another lane's
       candidate write can also take. Both enables depend on the data, so
       the memory serves one and loses the other only in a period where both
       fire, and the bench and the comparison see it only if a case makes
       that period. A read between a read and the use of the memory's held
       output fails the same way.
     - high
     - The peak memory asserts in every bench run at most one access a
       cycle, no bank read of element e at or after pass 2 loads it, and no
       other read between a symbol 0 read and its slot. A proof on the
       partition's schedule, peak memory and solver, with every tracker
       action, amplitude read and readout request free, shows the same.
     - the assertions ``one_access``, ``bank_in_time`` and ``symbol_held``
       in every bench run; ``make schedule-proof``; ``make
       schedule-proof-bad`` and ``make peak-assertions-bad`` on schedules
       with a collision, a late bank read and an early symbol read
   * - A2
     - A partition output register that copies another register only in
       the cycles that the top samples can go, and a moved read changes a
       port in a cycle that nothing samples. The reports stay equal, but a
       comparison of every port in every cycle fails, so a valid saving is
       dropped or the check is weakened by hand.
     - medium
     - Report outputs are compared in every cycle, and each partition port
       group only in the cycles where its receiver samples it, from one
       table that follows the specification's schedule tables.
     - ``make respin-compare`` against the folded RTL of f3be150 over every
       bench case; ``make respin-compare-bad`` (a changed peak response and
       a changed report word must fail), ``make respin-compare-masked`` and
       ``make respin-table-bad``
   * - A3
     - A register header to 0x1C0 cut short by the next header or by a
       stream reset is an incomplete packet that is still counted, so "a
       packet for users 12 to 15 never changes the count" is false, and
       "every other drop counts once" fails at the count's stop of 65,535.
       A bounded proof from reset never reaches the stop.
     - medium
     - Two clauses, proved by induction with the count free: a complete
       register or reference packet for users 12 to 15 never changes the
       count, and every other drop raises the count of its interval by one
       unless that count is at 65,535. A unit bench covers the incomplete
       packets.
     - the packet rule proof in ``make count-proofs``, its faulty
       twins in ``make count-proofs-bad``, ``make decoder-bench`` and ``make
       decoder-bench-bad``
