Laurel-HRX interface
====================

This document gives what is seen at the ports of ``laurel_hrx``: the stream
words and configuration packets it accepts, its registers, the report words
it sends, its resets and the outcome wherever two requests meet on one
address or resource. The function behind the reports is in the Laurel-HRX
block specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - timing
   * - ``core_clk``
     - in
     - 1
     - west
     - 8.680 ns (115.2 MHz)
   * - ``stream_clk``
     - in
     - 1
     - west
     - ``core_clk`` divided by 3 outside the block, rising edges aligned
       with ``core_clk`` rising edges
   * - ``core_rst_n``, ``stream_rst_n``
     - in
     - 1
     - west
     - asynchronous, active low
   * - ``stream_valid``, ``stream_data``
     - in
     - 1, 32
     - west
     - sampled on ``stream_clk`` rising edges, input delay up to 40% of the
       stream period
   * - ``report_valid``, ``report_last``, ``report_data``
     - out
     - 1, 1, 32
     - east
     - driven from ``core_clk`` flip-flops, ``report_last`` through a gate
       with ``report_valid``, output delay up to 45% of the core period
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - south
     - scan chains, shifted at 25 MHz

Stream words
------------

``stream_data`` is taken on every ``stream_clk`` rising edge at which
``stream_valid`` is 1. Bit 31 tells a sample word from a configuration word.

.. list-table:: Sample word (bit 31 = 0)
   :header-rows: 1

   * - bits
     - field
   * - [30:28]
     - ignored
   * - [27]
     - frame-start mark (element 0 only)
   * - [26:24]
     - element index
   * - [23:12]
     - I, 12-bit two's complement
   * - [11:0]
     - Q, 12-bit two's complement

.. list-table:: Configuration word (bit 31 = 1)
   :header-rows: 1

   * - bits
     - header (bit 30 = 1)
     - payload (bit 30 = 0)
   * - [29:28]
     - kind: 0 register write, 1 reference write, 2 and 3 reserved
     - ignored
   * - [23:0]
     - register write: address in [11:0]; reference write: page in
       [10:8], user in [3:0]
     - register write: data in [23:0]; reference write: chips in [15:0]

A register write is a header and one payload word. A reference write is a
header and 16 payload words, of which word j carries chip 2j in [7:0] and chip
2j + 1 in [15:8], each with I in the upper nibble and Q in the lower. Bits
that no field names are ignored.

Core timing of a stream word
----------------------------

Every ``stream_clk`` rising edge coincides with a ``core_clk`` rising edge.
A word sampled at a stream edge is taken by the core in the core cycle that
ends at the next ``core_clk`` rising edge. Core cycles are counted as cycle c
(0 to 599) of period P. The period counter starts at cycle 0 of period 0 in
the core cycle that ends at the third ``core_clk`` rising edge after
``core_rst_n`` rises.

Sample sets
-----------

The sample set of period P is every sample word that the core takes from
cycle 512 of period P - 1 to cycle 511 of period P. In cycle 512 of period P
the set is written to all eight buffers at address P, each element from the
last word of that element in the set, or zero where the set has none.

A set is good when it holds exactly eight words, elements 0 to 7 in that
order, with a mark only on element 0 and only where a mark is expected. The
first mark after core reset is always expected: the period of its set
becomes period 0 of frame 0, and from then on a mark is expected in period 0
of each frame and nowhere else.

.. list-table:: Sample set outcomes
   :header-rows: 1

   * - case
     - written to the buffer
     - counted as
   * - good set
     - the set
     - received
   * - missing, extra, repeated or out-of-order element word
     - last word of each element, zero for a missing one
     - flagged
   * - mark on an element other than 0, a mark where none is expected, or
       no mark in period 0 of a frame
     - the set (frame timing unchanged)
     - flagged
   * - no sample word in the window, after the first mark, also in period 0
       of a frame (not flagged)
     - zeros
     - dropped
   * - no sample word in the window, before the first mark
     - zeros
     - not counted

Sets before the first mark are classified and counted in the same way, and
are written at the period count since core reset, modulo 512, where no pass
reads them. The first mark starts frame 0 even when its set is flagged, and
only a mark on an element 0 word counts as a mark. A set has a mark when any
of its element 0 words carries bit 27.

A set is processed when it is received or flagged. A frame continues at 512
periods whatever the marks and sets are, so the latency to the reports never
changes.

Configuration packets
---------------------

Packets may interleave with sample words. A register write whose payload
word the core takes in cycle c is in the live registers from cycle c + 5. The
frame whose passes start in period 32 uses the registers as they were at the
start of that period, so writes taken up to cycle 595 of period 31 reach it.

Each payload word of a reference write enters a 16-word queue when the core
takes it. In cycle 520 of period P the queue fixes its drain: the leading
words that the core took up to cycle 519, at most 16. Drained word i writes
its two chips in cycles 530 + 2i and 531 + 2i and frees its entry after cycle
531 + 2i, so a payload word taken in that cycle still finds the entry in use.
Every correlation and rebuild from period P + 1 on sees the drained chips.
The block sustains one reference packet a period when each packet's payload
words are taken between cycle 562 of one period and cycle 519 of the next,
and packets that start at least 1,200 cycles apart at any phase, each with
its payload words taken within 600 cycles of its header, beside any number of
register writes up to the stream's capacity of 192 configuration words a
period.

.. list-table:: Packet outcomes
   :header-rows: 1

   * - case
     - outcome
     - counted as dropped
   * - complete register write to a defined address
     - written
     - no
   * - complete register write to 0x1C0 to 0x1FF (users 12 to 15)
     - discarded
     - no
   * - register write to any other undefined address
     - discarded
     - yes, in the cycle in which its payload word is taken
   * - complete reference write
     - all 32 chips written
     - no
   * - reference write header whose user field is 12 to 15
     - its 16 payload words are discarded
     - no
   * - payload word outside a packet
     - discarded
     - yes, each word in the cycle in which it is taken
   * - header before the current packet is complete, also one of a packet
       for users 12 to 15
     - the incomplete packet ends; chips already queued are written
     - yes, in the cycle in which the header is taken, unless the packet was
       already counted
   * - header of a reserved kind (2 or 3)
     - its payload words are discarded until the next header
     - yes, once in the cycle in which the header is taken
   * - reference payload word when the queue is full
     - that word and the rest of its packet, up to its 16th payload word, are
       discarded; chips already queued are written
     - yes, once for the packet, in the cycle in which that word is taken
   * - stream reset while a packet is open, also one for users 12 to 15
     - as a header before completion
     - yes, in the cycle in which the core sees the stream side in reset

Packets for users 12 to 15 are discarded without a count so that this
12-user part can share the host software of the 16-user part, which writes
those users too, without hiding the drops that show a fault of the link.
Releases 1.3 and earlier count them: the register write when its payload word
is taken and the reference write at its header, as a reserved kind.

Registers
---------

Every register resets to 0, so after core reset every user is disabled.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - use
   * - 0x000
     - ``CODE_PAGE``
     - [2:0]
     - reference page of every user
   * - 0x100 + 16u (u = 0 to 11)
     - ``DETECT_THRESHOLD`` of user u
     - [15:0]
     - detection threshold, compared with M / 256
   * - 0x101 + 16u
     - ``CANCEL_THRESHOLD``
     - [15:0]
     - cancellation threshold, compared with M / 256
   * - 0x102 + 16u
     - ``CONTROL``
     - [4:0]
     - [2:0] symbols in the reply less one, [3] enable, [4] near enable
   * - 0x103 + 16u
     - ``SOLVE_G``
     - [15:0]
     - solve coefficient G, signed
   * - 0x104 + 16u
     - ``SOLVE_H_I``
     - [15:0]
     - solve coefficient H, real part, signed
   * - 0x105 + 16u
     - ``SOLVE_H_Q``
     - [15:0]
     - solve coefficient H, imaginary part, signed

Every other address is undefined, including 0x1C0 to 0x1FF, which would
belong to users 12 to 15. A complete write there is discarded without a
count. The host writes a page that is not in use
and the solve coefficients of that page's codes together with the page
change. A write to the page in use is taken like any other and is seen from
period P + 1. A reply of S symbols must start its last symbol by delay 447, so the
block searches user u only up to delay 447 - 32 x (S - 1).

Reports
-------

Frame n is reported in frame n's periods 528 to 539 (frame n+1's periods 16
to 27), one word a cycle with ``report_valid`` high and ``report_last`` high
on the last word. ``report_data`` is free while ``report_valid`` is low,
and ``report_last`` is then low. No report is sent for a frame before frame 0.

.. list-table:: Report words of frame n
   :header-rows: 1

   * - word
     - period of frame n, cycle
     - contents
   * - header
     - 528, 570
     - [31:16] frame number (0 for frame 0 after core reset, wraps at 16
       bits), [15:8] users (12), [7:0] words a user (6)
   * - user u, word 0
     - 528 + u, 580
     - [31] found, [30] reported from pass 2, [29] near, [28:22] telemetry
       bits 7 to 1, [21:18] u, [17:0] range in 1/256 sample (two's complement)
   * - user u, word 1
     - 528 + u, 581
     - [23:0] M at the arrival
   * - user u, words 2 to 5
     - 528 + u, 582 to 585
     - element phases: word 2 {phase 2, phase 1}, word 3 {phase 4, phase 3},
       word 4 {phase 6, phase 5}, word 5 {0, phase 7}, each 16 bits in
       2 pi / 65536
   * - status 0
     - 539, 590
     - [31:16] sets received, [15:0] sets flagged
   * - status 1 (last)
     - 539, 591
     - [31:16] sets dropped, [15:0] configuration packets dropped

Bits that no field names are 0.

Status 0 carries the counts of everything taken up to cycle 587 of period
539, and status 1 up to cycle 588. These two cycles are the cuts of the
counts. What the counts cover depends on the build:

.. list-table::
   :header-rows: 1

   * - build
     - counts
   * - release 1.5.1 (release 1.5 with the top's RTL repaired)
     - the same as release 1.3, with packets for users 12 to 15 left out of
       the packet count as the packet outcomes state
   * - release 1.5 (ECO 2 folded into the RTL, area recovered)
     - the same as release 1.5.1, except that a reference packet for users
       12 to 15 is handled as a reserved kind that is not counted, so its
       closing header or stream reset and the payload words after its 16th
       are not counted either
   * - release 1.4 (ECO 2 on the routed top of release 1.4's base)
     - the same as release 1.5
   * - release 1.3 (ECO 1 folded into the RTL, with clock gating) and its
       ungated base (commit fe3495f)
     - each count covers the events taken after the previous report's cut of
       that count, up to its own cut, and stops at 65,535
   * - release 1.2 (ECO 1 on release 1.1)
     - the same as release 1.3, made by the ECO on the routed top
   * - release 1.1 and earlier
     - each count runs from core reset and wraps at 16 bits

From release 1.2 on, an event taken in a cut cycle belongs to that report,
and one taken in the cycle after it to the next report, so no event is lost
or counted twice. The first report after core reset counts from the reset,
including the sets before the first mark. A set is counted when it closes,
in cycle 511 of its period, so a set count changes only there. A configuration
packet drop is counted in the cycle that its word is taken, and a stream reset
that closes an open packet counts its drop in the cycle that the core sees the
stream side in reset. Up to two drops can fall in one cycle (a header that
closes an open packet and is itself of kind 2 or 3), and a count that
would pass 65,535 stops there. In a steady stream a set count stays at or
below 512 a report, so only the packet count can reach its stop within one
report interval (every payload word outside a packet is a drop).

When a user is not found, every field of its block is zero except u. A near
user is reported from pass 1 and every other user from pass 2.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. With ``test_mode`` at 1 the synchronizers
are bypassed. Each reset must be held low for at least 4 ``stream_clk``
cycles (12 core cycles, 104.2 ns), which lets the stream side see the core
in reset and clear its transfer toggle, and lets the core see the stream
side's in-reset bit.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - first access after release
   * - ``core_rst_n`` alone
     - clears every core register: period counter and frame timing (a new
       mark is needed), registers, reference queue, tracker, rebuild and
       telemetry state, counts and ``report_valid``. The memories keep
       their contents. The stream side takes no word while the core is in
       reset.
     - a word sampled at a stream edge that coincides with the fourth
       ``core_clk`` rising edge after release, or later, is taken
   * - ``stream_rst_n`` alone
     - clears the stream registers. The core drops an open configuration
       packet and counts it; a sample set that loses words is flagged by
       the rules above. Frame timing and the reports go on.
     - the third ``stream_clk`` rising edge after release is the first that
       can take a word
   * - both
     - as both alone
     - the later of the two

No port accepts a transfer while the logic behind it is in reset: words
offered then are lost, and ``report_valid`` stays low. When either reset
falls between ``core_clk`` rising edges A and A + 1, a word sampled at edge A
is lost, because the core would take it at edge A + 1, and a word sampled at
an earlier stream edge is taken. A core reset lets the report words launched
at edges before A leave, the word launched at edge A is captured whole or
lost, and ``report_valid`` and ``report_last`` are low from the reset on. A
stream reset closes an open packet in the core cycle that ends at edge A + 1, after the
words taken before it have been decoded.

A word taken before a core reset has no effect after it, except reference
chips that are already in the memory. Chips still queued are lost with the
queue. The chips of drained word i are in the memory from the ends of cycles
536 + 2i and 537 + 2i, so a core reset asserted before then also loses the
chips of a word that has already left the queue.

With ``test_mode`` at 1 each synchronized reset follows its port, so a reset
is asserted as before and released at the first edge of its clock, two edges
earlier than through the synchronizer. If ``core_rst_n`` rises between
``core_clk`` rising edges K and K + 1, cycle 0 of period 0 ends at edge K + 1,
and a word sampled at edge K + 2 or later is taken. After ``stream_rst_n``
rises, the first ``stream_clk`` rising edge can take a word. Change
``test_mode`` only while both resets are high and at least 6 core cycles after
the last release, so that the change never moves a reset edge.

Scan
----

In the shift mode ``scan_en`` is 1 and both clocks run at 25 MHz. Chains 0 to
7 run through the partitions (``u_corr`` p holds chains 2p and 2p + 1) and
chains 8 and 9 through the top. ``test_mode`` bypasses the reset
synchronizers. Clock gates pass the clock while ``scan_en`` is 1.
