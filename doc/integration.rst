Integration notes
=================

Laurel-HRX sits between the decimators of eight hydrophone channels and the
host bridge of the hub receiver. It needs two related clocks, two resets, one
input stream that carries both samples and configuration, and one output
stream of report words. You take it as one hard macro, ``laurel_hrx``, with
a single 1.2 V supply. The Laurel-HRX interface specification gives every
field and outcome.

Levels
------

The block is built in two levels. The partition is laid out and signed off
first, and the top level is then laid out around four copies of it, which it
sees only through the partition's abstract and timing views.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contains
     - die (um)
   * - partition
     - ``laurel_corr`` (``u_corr0`` to ``u_corr3``)
     - three correlation lanes (users 3p to 3p + 2 of partition p), the
       reference memory (256x32) and the peak memory (64x64), the tracker,
       solver, rebuild, despreader and configuration registers
     - 1156.80 x 1160.46
   * - top
     - ``laurel_hrx``
     - the four partitions, the eight 512x32 sample-buffer memories, stream
       input, configuration decoder, broadcast, cancellation, range and
       bearing unit, report formatter and reset synchronizers
     - 4937.28 x 2483.46

You connect only the ports of ``laurel_hrx``. The partition pins are internal
to the top and are described below for whoever changes the top's floorplan.

Clocks
------

Both clocks come from outside the block. Divide ``core_clk`` by 3 to make
``stream_clk``, so that every ``stream_clk`` rising edge coincides with a
``core_clk`` rising edge at the block's pins. The transfer from the stream registers to the core is timed as
a synchronous path of one core period and uses no synchronizer, so the two
clocks must keep this phase relation. The constraints declare ``stream_clk``
as a clock generated from ``core_clk`` at its own port, with no offset
between the two edges.

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - phase at the ports
   * - ``core_clk``
     - 115.2 MHz (8.680 ns)
     - 25 MHz (40 ns)
     - reference
   * - ``stream_clk``
     - 38.4 MHz (26.04 ns), ``core_clk`` / 3
     - 25 MHz (40 ns), equal to ``core_clk``
     - rising edges on ``core_clk`` rising edges

The constraints assume a 50% duty cycle and allow 3% of each period for
setup uncertainty and 0.05 ns for hold. Clock jitter and skew outside the
block must fit in that allowance.

Modes and corners
-----------------

The block is timed in two modes. The functional mode is normal operation.
The shift mode loads and unloads the ten scan chains (chains 0 to 7 through
the partitions, 8 and 9 through the top).

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - use
   * - ``func``
     - 0
     - 0
     - 115.2 MHz and 38.4 MHz
     - operation, reports, power
   * - ``shift``
     - 1
     - 0 or 1
     - both 25 MHz, edge-aligned
     - scan load and unload

``test_mode`` bypasses the two reset synchronizers so that the tester
controls the resets directly, and clock gates pass the clock while
``scan_en`` is 1. A capture cycle at the shift frequency with ``scan_en``
at 0 and ``test_mode`` at 1 is not a mode of its own in the constraints.

Sign-off times both modes at the three corners below. Layout repairs setup
at the slow corner and hold at the fast corner together.

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - use
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 125 C
     - setup and the core clock target; synthesis maps at this corner
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 25 C
     - workload power, static IR drop and the layer RC correlation
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - -40 C
     - hold

Note that the kit's memory timing views name their fast corner at -55 C.
The flow reads them for the -40 C corner, and so must any timing run of
yours that includes the block.

Resets
------

``core_rst_n`` resets the core and ``stream_rst_n`` the stream input. Both
are asserted asynchronously and released through a two-stage synchronizer
in their own clock domain, so you can drive them from any source. Hold each
one low for at least 4 ``stream_clk`` cycles (12 core cycles, 104.2 ns) with
both clocks running, because the stream side must see the core in reset and
clear its transfer toggle, and the core must see the stream side's in-reset
bit.

No order is required. Either reset can be asserted alone at any time, and
when both are asserted the block takes its first word after the later
release. At power-up, hold both low while the clocks start, then release
them. After a core reset every register is 0, every user is disabled and the
block waits for a new frame-start mark, so the host must configure it again.
A stream reset alone drops an open configuration packet and any sample
words lost with it, and the frame timing and reports go on.

Keep ``test_mode`` at 0 in operation. Change it only while both resets are
high and at least 6 core cycles after the last release, so that the change
never moves a reset edge. The interface specification (section Resets) gives
the first word taken after each release and what each reset clears.

Bring-up sequence
-----------------

1. Release both resets with the clocks running.
2. Write the codes of every user to a page with reference-write packets. Send
   packets that start at least 1,200 cycles apart at any phase, each with its
   payload words taken within 600 cycles of its header, or one a period when
   its payload words arrive between cycle 562 of one period and cycle 519 of
   the next. Write all 32 chips of all 12 users, because the reference memory
   starts undefined and every lane reads its chips.
3. Write the solve coefficients of that page, the thresholds and the
   controls of every user, then ``CODE_PAGE``.
4. Start the sample stream with a frame-start mark on element 0 of the first
   set, and keep one set of eight element words in every sample period.

The first frame's settings are those written before period 32 of that
frame. To change codes later, write a page that is not in use, then its
coefficients and ``CODE_PAGE``, all before period 32 of the frame that is to
use them.

Reports
-------

Each frame gives 75 words at fixed cycles, 16 to 27 periods into the next
frame, and ``report_last`` marks the last. The block never stalls, so the
host bridge must take a word in every cycle in which ``report_valid`` is
high. Compare the status counts with what the front end sent to find lost or
damaged sample sets.

A core reset clears ``report_valid`` at once, and ``report_last``, which is
gated by ``report_valid``, falls one gate later. ``report_data`` changes only
at ``core_clk`` edges. Route ``report_valid`` and ``report_last`` to the host
bridge with matched delays, so that a word captured with ``report_valid``
high also carries its last flag.

Timing at the ports
-------------------

Every input is captured by a flip-flop and every output leaves from one, so
the budgets below are what the constraints leave to the logic outside the
block. Budgets count from the mean clock arrival at the block's registers.
The constraints drive every input with a sg13g2_buf_4 and load every output
with 10 fF, which covers a flip-flop input and about 60 um of wire. A longer
route needs a buffer within that distance of the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block, functional mode
     - shift mode
   * - ``stream_valid``, ``stream_data``
     - ``stream_clk``
     - arrive up to 40% of the stream period (10.416 ns) after the edge, and
       change no earlier than the edge
     - 40% of 40 ns
   * - ``report_valid``, ``report_last``, ``report_data``
     - ``core_clk``
     - captured up to 45% of the core period (3.906 ns) after they leave
     - 45% of 40 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 10% of the core period (0.868 ns)
     - 40% of 40 ns (16 ns)
   * - ``core_rst_n``, ``stream_rst_n``
     - none
     - asynchronous. The path from each pin to its synchronizer is held to
       one core period, with no hold check
     - as functional

Sign-off checks the stream and report budgets against the specification's
limits of 10.4 ns and 3.9 ns. The scan ports get 10% in the functional mode
because the chains of the north partitions cross the die to reach the scan
pins on the south edge, and they carry data only in shift.

Floorplan and pins
------------------

The top level is 2:1, with the four partitions in a row along the north
edge, 39.84 um apart, and the eight buffer memories in pairs along the south
edge. The logic band between the two rows holds the stream input at its west
end and the report registers at its east end. Cells keep 20 um from every
macro, so the channels between the partitions hold wires only. The
Laurel-HRX block specification (section Floorplan) gives the rest of the
arrangement.

The order of the pins along each edge, their layer and pitch are committed
in one file a level (``flow/pins/laurel_hrx.pins`` and
``flow/pins/laurel_corr.pins``), which the floorplan reads and its check
holds. Buses run from bit 0 westmost on the south edges, and from bit 31
northmost on the west edge. Scan pins stand 4.80 um apart.

.. list-table:: Pins of the top level
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``core_clk``, ``stream_clk``, ``core_rst_n``, ``stream_rst_n``,
       ``stream_valid``, ``stream_data``
     - west
     - Metal3
     - 4.20 um apart from y = 851.34 um down to 700.14 um, in the logic band
   * - ``report_valid``, ``report_last``, ``report_data``
     - east
     - Metal3
     - 4.20 um apart from y = 845.04 um down to 706.44 um, in the logic band
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - Metal4
     - gap between the first and second memory pairs
   * - ``scan_en``, ``test_mode``, ``scan_in[9:8]``, ``scan_out[9:8]``
     - south
     - Metal4
     - gap between the second and third memory pairs
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - south
     - Metal4
     - gap between the third and fourth memory pairs

The top routes signals on Metal2 to TopMetal1 but never across a partition,
because the partition's abstract blocks Metal1 to TopMetal1 over its whole
outline. Only the top's TopMetal2 supply straps pass over the partitions.

Inside the partition, the peak memory lies along the north edge with its
pins facing south, and the reference memory sits in the south-west corner,
mirrored so its pins face north. Each memory keeps a 20 um halo free of
cells, and Metal1 to Metal4 are blocked over it except for a 1 um strip
along its pin edge. The partition routes its signals on Metal2 to Metal5.
All 171 signal pins are on the south edge on Metal4, 3.36 um apart from
x = 501.12 um to 1072.32 um, centred in the stretch that runs from the east
side of the reference memory's halo (x = 483.36 um) to 20 um short of the
east edge of the core (x = 1126.72 um), so that none faces the reference
memory. Releases 1.0 to 1.4 placed them 3.84 um apart on the wider die.

.. list-table:: Partition pins on the south edge, from west to east
   :header-rows: 1

   * - group
     - pins
     - direction
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``cfg_ref_valid``,
       ``cfg_ref_lane``, ``cfg_ref_addr``, ``cfg_ref_data``
     - 42
     - in
   * - ``bc_pass1_on``, ``bc_pass2_on``, ``bc_period``, ``bc_cycle``,
       ``bc_sample``
     - 45
     - in
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``core_rst_n``, ``core_clk``,
       ``scan_out``
     - 8
     - in, ``scan_out`` out
   * - ``rb_valid``, ``rb_element``, ``rb_i``, ``rb_q``
     - 36
     - out
   * - ``pk_req``, ``pk_lane``, ``pk_sel``, ``pk_rvalid``, ``pk_rdata``
     - 40
     - ``pk_rvalid`` and ``pk_rdata`` out, the rest in

Every partition input is captured by a flip-flop at the pin and every output
leaves from one, so the top and the partition each get half the core period
(4.34 ns) on every partition pin, with a minimum of 0. The partition is
timed with a sg13g2_buf_4 at each input and 10 fF at each output, which
covers a top-level flip-flop input and about 60 um of wire. The top holds
each partition output to that load with a buffer at the pin, which is sized
for the wire beyond it (block specification, section Long nets). Keep such a buffer if you place the partition yourself. The
partition port protocols are in the block specification (section Partition
ports).

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. On the
workload at the typical corner, release 1.5 draws 46.5 mW by sign-off
(46.6 mW summed over the four measured copies): 9.3 mW in each partition
copy and the rest in the top's own cells and buffer SRAMs (specification,
sections Power and Spare cells). Release 1.4 drew 47.1 mW, and release 1.3,
without spare cells, 43.3 mW. The memories'
``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and ``VSS!`` to ``VSS``
inside the block.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - grid
   * - partition
     - ``VDD`` and ``VSS`` on TopMetal1, straps over the full height
     - Metal1 rails, Metal5 straps along the rows, TopMetal1; nothing above
   * - top
     - ``VDD`` and ``VSS`` on TopMetal2, straps across the full width
     - Metal1 rails, Metal5 straps along the rows, TopMetal1 and TopMetal2,
       landing on the partitions' TopMetal1 pins

Connect your grid to the top's TopMetal2 straps. The partition's supply pins
are reached only from the top's TopMetal2.

The specification's limit for static IR drop is 2.5% (30 mV) over both
levels, shared as 1.25% (15 mV) for each level. Sign-off judges each level
against its share with the workload's power at the typical corner, and the
project's IR check adds the partition's drop to the top's drop at the
partition instances.

.. list-table:: Static IR drop, release run
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
   * - partition, worst cell
     - 1.25% (15 mV)
     - 0.61 mV
     - 0.60 mV
   * - top, at the partition pins
     - 1.25% (15 mV)
     - 0.23 mV
     - 0.24 mV
   * - both levels
     - 2.5% (30 mV)
     - 0.84 mV (0.07%)
     - 0.85 mV (0.07%)

The figures come from the project's IR check in the release run of commit
8c2536c (release 1.5), which reads both levels' sign-off reports. Release
1.4's ECO top dropped 0.95 and 0.94 mV, release 1.3 0.78 and 0.80 mV, and
releases 1.1 and 1.2 0.87 and 0.89 mV.

Spare cells
-----------

From release 1.4 on, both levels hold clusters of spare cells named
``spare_NN_*`` (specification, section Spare cells), for fixes on the metal
layers alone. Their gates and tie cells are marked dont_touch, and their
flip-flops are core-clock sinks on the scan chains. Keep them when you
re-time, re-buffer or clean up the netlist: a gate with its inputs tied low
and its output open serves no function until an ECO connects it. In
release 1.4, ECO 2 used 12 of the top's 336 spare cells (``runs/eco2.rst``).
From release 1.5 on its function is in the RTL, and the flow connects no
spare cell.

Hand-off views
--------------

``make views`` gathers the views that you need to place the block, or one of
its partitions, in a larger design. It reads each level's routed layout and
its sign-off run, and writes one folder a level under ``build/views``:
``laurel_corr`` for the partition and ``laurel_hrx`` for the top, from
``build/corr`` and ``build/hrx`` with the sign-off runs
``build/signoff/laurel_corr`` and ``build/signoff/laurel_hrx``. (In release
1.4 the top's views came from ECO 2's top ``build/eco2/hrx`` and its run
``build/signoff/laurel_hrx_eco2``, in release 1.3 from ``build/hrx``, and in
release 1.2 from ECO 1's ``build/eco1/hrx``.) The files of a level are
listed below, where ``LEVEL`` is the module and ``CORNER`` is one of
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - file
     - view
     - made from
   * - ``LEVEL.gds``
     - merged stream
     - ``final.gds`` of the level, the stream that sign-off reads
   * - ``LEVEL.lef``
     - abstract with pins, obstructions and antenna areas
     - the routed database, with antenna areas summed from the cell LEFs
   * - ``LEVEL_CORNER.lib``
     - timing model, one a corner
     - the routed database and the corner's SPEF, one session a corner
   * - ``LEVEL.v``
     - netlist without supply pins, fill removed
     - ``final.v`` of the level
   * - ``LEVEL_pg.v``
     - netlist with supply pins, fill removed
     - ``final_pg.v`` of the level
   * - ``LEVEL_CORNER.spef``
     - parasitics, one file a corner
     - the sign-off run's parasitics, or an extraction of the DEF made the same way
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode with resolved values
     - the mode SDC, read on the routed layout

The files that both levels share go to ``build/views/tech``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tracks.tcl``, ``layer_adjust.tcl``
     - routing tracks and global-route layer adjustments of the technology set-up
   * - ``dont_use.txt``, ``clock_cells.txt``, ``hold_buffers.txt``
     - cell lists of the technology set-up
   * - ``layer_rc.tcl``
     - layer RC table of the estimates, as fitted by ``make fit-layer-rc``,
       with the clock nets' own capacitance; source it with ``level`` and
       ``corner`` set, and it scales the capacitance to that corner as
       sign-off does
   * - ``stage_margins.txt``
     - report of ``make stage-margins`` on the same layouts

``build/views/manifest.tsv`` lists every file with its view, its source, the
commit that ``make views`` ran at, its size, its SHA-256 and a note. Its
header gives each level's sign-off run, the run's verdict, and whether the run
judged the same DEF and GDS. A level's views are a hand-off only where its
run says PASS and judged that DEF. The GDS is compared byte for byte. Where
it differs and the DEF matches, it is a later merge of the same layout: a
merge of the partition's DEF repeated here differed from the first only in
the timestamps of its records.

Parasitics
~~~~~~~~~~

Sign-off extracts each level afresh from its DEF, with the kit's OpenRCX
rules and the technology LEF's cut resistances. It writes one extraction and
gives each corner its capacitance through the ``*C_UNIT`` line of the SPEF
header. Resistance is the same at every corner.

.. list-table::
   :header-rows: 1

   * - corner
     - ``*C_UNIT``
     - capacitance against the typical extraction
   * - ``slow_1p08V_125C``
     - ``1.12 PF``
     - +12%
   * - ``typ_1p20V_25C``
     - ``1 PF``
     - nominal
   * - ``fast_1p32V_m40C``
     - ``0.88 PF``
     - -12%

The scaling lives in that header line only. Make sure that your timer reads
the unit's factor and does not take every SPEF as picofarads, or the slow and
fast corners will be timed with typical wires.

Where the sign-off run judged the same DEF, ``make views`` copies its three
files. Otherwise it extracts the DEF itself in the same way
(``flow/views_extract.tcl``) and writes the three corners with the factors of
the run's own files. On the partition, that extraction matched sign-off's
typical SPEF byte for byte except for the date line.

Timing models
~~~~~~~~~~~~~

Each Liberty file is written by ``flow/abstract.tcl`` in a session that loads
its own corner alone, because with several corners loaded the fast model
takes the slow corner's clock-to-output delays. The session reads the level's
layout SDC, in which the scan enable and test mode are free, so that the
model holds the arcs of both modes. Every ``set_driving_cell`` is left out,
so that no driver on the clock port is counted into the arcs. The top brings
its own drivers. The top's models read the partition's models of the same
corner from ``build/views/laurel_corr``. The partition's clock-to-output
delay on ``pk_rdata[0]`` at the smallest load is 2.18 ns, 1.39 ns and 0.94 ns
from the slow to the fast corner.

Constraints
~~~~~~~~~~~

Each mode's SDC is read as sign-off reads it, behind a built tree with
propagated clocks, on the routed layout with all three corners loaded, and
written back by ``write_sdc``. Periods, uncertainties, budgets and exceptions
are then plain numbers, and the file sources nothing. Times are in ns and
capacitance in pF.

Each port budget still counts from the clock pin of one register
(``-reference_pin``), which is how the block's budgets count from the mean
clock arrival. ``make views`` takes the register nearest the mean at all
three corners together, and the file's header gives its offset from the mean
at each. Sign-off reads the project's SDC one corner at a time and can pick
another register at each. In the run below the offsets were at most 0.3 ps
on the partition and 1.4 ps on the top.

The handed-off SDC keeps the project's ``set_driving_cell`` on every input,
the clock port included, for timing the block itself. It is not the SDC to
write timing models from.

Reproducing the views
~~~~~~~~~~~~~~~~~~~~~

You need both levels routed (``make route gds corr-views``) and sign-off
runs of both levels in ``build/signoff``. Then run:

.. code-block:: sh

   make views
   make views-sdc-check views-check

``make views`` rebuilds only when a layout, a sign-off report, a constraint
file or one of its scripts has changed. It first runs ``make stage-margins``
into ``build/checks/stage/report.txt``, and keeps that report whatever its
verdict, since its misses stand in ``signoff/pending``. Logs and the
intermediate files are in ``build/views/work``. ``make views-sdc-check-bad``
and ``make views-check-bad`` show that each check fails on a broken input.

Checks
~~~~~~

``make views-sdc-check`` reads each handed-off SDC in a fresh timer session
on the level's netlist, and the project's mode SDC in another as sign-off
reads it. Both are written back, and the clocks, port delays, exceptions and
the remaining commands must be the same, apart from the choice of reference
register. A command that fails, a name that matches nothing or a line that is
not a plain SDC command fails the check. Its twin changes one budget, drops
the test-mode case analysis and misspells a port in the top's functional SDC,
and the check reports all three.

``make views-check`` times the top in each mode at each corner twice, with
the handed-off SDC and SPEF. The flat session reads the partition's netlist
below each of its four instances with the partition's SPEF, as
``flow/flat_timing.py`` does. The other reads the partition's Liberty model
instead. Every endpoint of the top, the partition pins included, must agree
within 15 ps in setup and in hold, and so must the worst slack. At a
partition input the flat session takes the worst path through the pin, which
is what the model's check at that pin stands for. A pin's slack property is
not used, because it can carry the clock reconvergence credit of another
startpoint (run record Views check of release 1.4). The 15 ps are
three times the largest difference seen on sound views (5.1 ps), and
less than the 20 ps hold margin that the routed repair keeps, so that a model
error that could use up that margin fails. The 5.1 ps were seen on the
layouts before release 1.0. Its twin gives the partition a
fast model with the slow delays, and the check fails with 501 endpoints off
by up to 2.73 ns.

The figures below come from ``make views-check`` in the release run of
commit a0d1021 (release 1.3), on views that the sign-off runs of both levels
had judged and passed, so both levels' views are the hand-off. The views
column rests on the partition's timing model and is an estimate. Every
memory has Liberty at all three corners, so no figure rests on a
typical-only model. The shift mode gave the same hold figures and setup
slacks of 16.2 ns and more.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - flat WNS (ns)
     - views WNS, estimate (ns)
     - largest endpoint difference (ps)
   * - func, slow
     - setup
     - 0.330
     - 0.330
     - 4
   * - func, slow
     - hold
     - 0.295
     - 0.295
     - 2
   * - func, typical
     - setup
     - 1.943
     - 1.943
     - 4
   * - func, typical
     - hold
     - 0.169
     - 0.169
     - 1
   * - func, fast
     - setup
     - 2.477
     - 2.477
     - 4
   * - func, fast
     - hold
     - 0.091
     - 0.091
     - 2

About 6,000 endpoints of the top were compared in each row, each session
on 4 threads. What was not checked: the top's own Liberty and LEF, which
nothing here reads, and the GDS against the LEF pins.

Reproducing the build
---------------------

The build needs the IHP SG13G2 PDK (``PDK_ROOT``), the OpenROAD flow
scripts' platform files (``FLOW_HOME``) and the tools that the project
overview lists in its section Building. Run every target from the project
root. The layout stages run on 4 threads.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make gds``
     - both levels from RTL to GDS: the partition first, then its abstract
       and timing views, then the top around them
   * - ``make corr-gds``, ``make corr-views``
     - the partition alone, and its abstract and timing views at the three
       corners
   * - ``make hrx-gds``
     - the top, after the partition and its views if they are out of date
   * - ``make check-floorplan``
     - the floorplan check of both levels (utilization, pin edges, memory
       placement and halos, routing and supply layers, scan chains)
   * - ``make signoff``
     - both levels rebuilt, each signed off, then every project check (over
       an hour)
   * - ``make sims``
     - every run of the top-level testbench on the RTL

Two ``make signoff`` runs from clean checkouts gave the same layouts and
figures, so a build from the same commit reproduces the signed-off block.
The project's own checks beside sign-off are described in Timing and power
checks beside sign-off.
