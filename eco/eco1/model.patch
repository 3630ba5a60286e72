diff --git a/model/README.rst b/model/README.rst
index 7de00a4..f9e0781 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -104,6 +104,20 @@ period, and configuration in the other stream cycles. Codes are loaded one
 reference packet a period in periods 0 to 11 and the registers in period 0,
 before period 32 of frame 0.
 
+Status counts
+-------------
+
+The model follows release 1.2 of the Laurel-HRX interface specification
+(Reports). Each count covers the events taken after the previous report's cut
+of that count, up to its own cut, and stops at 65,535. The cut of status 0
+comes after every event taken in cycle 587 of period 539 of the frame, and
+that of status 1 after cycle 588, so an event taken in a cut cycle belongs to
+that report and one taken in the cycle after it to the next. The first report
+after a core reset counts from the reset. At the end of each run the model
+counts every reported count again from the cycles of its events alone, and a
+count that differs is a model guard, which makes the generator refuse the
+case.
+
 Each case is checked when it is written: every reply must be reported at its
 delay, with its near mark and telemetry bits, and the cases that count sets or
 packets must show the counts that their README gives. Where a case plants a
@@ -136,13 +150,6 @@ add frames.
 Limits of the model
 -------------------
 
-The model takes both status words from the counts as they stand at the start
-of cycle 590 of period 539, whereas the interface specification counts
-everything taken up to cycle 587 for status 0 and up to cycle 588 for status
-1. The generator refuses a case with a counted event within 12 cycles before
-or 4 cycles after the status words, so the two readings give the same words
-in every case.
-
 The RTL memories start undefined, so every case writes all 32 chips of all
 12 users of a page before any pass reads it. The model flags a pass or
 rebuild read of chips that were never written, and the generator refuses
diff --git a/model/core.py b/model/core.py
index 1431e6e..6b20bae 100644
--- a/model/core.py
+++ b/model/core.py
@@ -31,6 +31,13 @@ IDLE, REGISTER, REFERENCE, RESERVED, DISCARD = range(5)
 HEADER_CYCLE = 570
 USER_CYCLE = 580
 STATUS_CYCLE = 590
+
+# Cuts of the status counts: status 0 counts what is taken up to cycle 587 of
+# the last readout period and status 1 up to cycle 588. A count covers the
+# events after the previous report's cut of that count and stops at 65,535.
+STATUS_CUTS = ((587, ("received", "flagged")), (588, ("dropped_sets", "dropped_packets")))
+COUNT_LIMIT = 0xFFFF
+COUNT_NAMES = ("received", "flagged", "dropped_sets", "dropped_packets")
 USER_WORDS = 6
 FRAME_WORDS = 1 + USER_WORDS * USERS + 2
 
@@ -196,9 +203,13 @@ class Core:
         self.drain_size = 0
 
         # Clear counts and frame timing
+        # A count runs from core reset to the first cut, then from cut to cut.
         self.received = self.flagged = self.dropped_sets = self.dropped_packets = 0
-        self.count_cycles = []
-        self.status_cycles = []
+        self.count_events = []
+        self.last_cut = {name: -1 for name in COUNT_NAMES}
+        self.reported = {name: 0 for name in COUNT_NAMES}
+        self.cuts = []
+        self.cut_events = []
         self.status = (0, 0)
         self.set_words = []
         self.framed = False
@@ -216,6 +227,7 @@ class Core:
         while period * PERIOD <= last_cycle:
             base = period * PERIOD
             self.report_words = []
+            self.cut_events = []
             self.pending_rebuild = None
             self.period_work(period)
 
@@ -230,6 +242,9 @@ class Core:
             events.append((base + 520, 1, "batch", None))
             for cycle, last, data in self.report_words:
                 events.append((cycle, 0, "report", (last, data)))
+            # A cut comes after every event of its cycle
+            for cycle, names in self.cut_events:
+                events.append((cycle, 5, "cut", names))
             events.sort(key=lambda item: (item[0], item[1]))
 
             index = 0
@@ -251,31 +266,52 @@ class Core:
                     self.pop_word(cycle)
                 elif kind == "report":
                     self.emit(cycle, *payload)
+                elif kind == "cut":
+                    self.cut(cycle, payload)
             self.drain_size = 0
             if "period" in self.hooks:
                 self.hooks["period"](self, period)
             period += 1
-        self.check_status_timing()
+        self.check_cuts()
         return self.output
 
     def emit(self, cycle, last, data):
         if data is None and not last:
-            self.status = (((self.received & 0xFFFF) << 16) | (self.flagged & 0xFFFF),
-                           ((self.dropped_sets & 0xFFFF) << 16) | (self.dropped_packets & 0xFFFF))
-            self.status_cycles.append(cycle)
-            self.frames[-1].status = (self.received, self.flagged, self.dropped_sets, self.dropped_packets)
+            counts = tuple(self.reported[name] for name in COUNT_NAMES)
+            self.status = ((counts[0] << 16) | counts[1], (counts[2] << 16) | counts[3])
+            self.frames[-1].status = counts
         if data is None:
             data = self.status[1] if last else self.status[0]
         if last:
             self.frames[-1].complete = True
         self.output.append((self.epoch.edge_of_cycle(cycle), last, data))
 
-    def check_status_timing(self):
-        """Flag a count that changes next to a status word."""
-        for cycle in self.status_cycles:
-            close = [c for c in self.count_cycles if cycle - 12 <= c <= cycle + 4]
-            if close:
-                self.guards.append(f"count change at cycle {close[0]} next to the status words at {cycle}")
+    # Count events and cut the counts
+    def count(self, name, cycle):
+        """Count one event taken in this cycle; a count stops at 65,535."""
+        setattr(self, name, min(getattr(self, name) + 1, COUNT_LIMIT))
+        self.count_events.append((cycle, name))
+
+    def cut(self, cycle, names):
+        """Hand the counts to the status words and restart them after this cycle."""
+        for name in names:
+            self.reported[name] = getattr(self, name)
+            self.cuts.append((name, self.last_cut[name], cycle, self.reported[name]))
+            self.last_cut[name] = cycle
+            setattr(self, name, 0)
+
+    def check_cuts(self):
+        """Flag a reported count that differs from the events taken between its cuts.
+
+        The running counts follow the order of the events within a cycle; this check
+        counts again by cycle number alone, so an event in a cut cycle must belong to
+        that report and one in the cycle after it to the next.
+        """
+        for name, start, end, value in self.cuts:
+            events = sum(1 for cycle, kind in self.count_events if kind == name and start < cycle <= end)
+            if value != min(events, COUNT_LIMIT):
+                self.guards.append(f"{name} count {value} at the cut in cycle {end}, but "
+                                   f"{events} events from cycle {start + 1}")
 
     # Decode stream words
     def take_word(self, cycle, data):
@@ -288,8 +324,7 @@ class Core:
             self.take_payload(cycle, data)
 
     def count_packet(self, cycle):
-        self.dropped_packets += 1
-        self.count_cycles.append(cycle)
+        self.count("dropped_packets", cycle)
 
     def take_header(self, cycle, data):
         if self.decoder in (REGISTER, REFERENCE):
@@ -426,14 +461,8 @@ class Core:
             outcome = "received" if order_good and mark_good else "flagged"
             for element, _, real, imag in words:
                 values[element] = (real, imag)
-        if outcome == "received":
-            self.received += 1
-        elif outcome == "flagged":
-            self.flagged += 1
-        elif outcome == "dropped":
-            self.dropped_sets += 1
         if outcome != "none":
-            self.count_cycles.append(cycle)
+            self.count({"dropped": "dropped_sets"}.get(outcome, outcome), cycle)
         address = (period - self.first_period) % FRAME if self.framed else period % FRAME
         self.memories.buffer[:, address] = values
         self.sets.append((period, outcome, self.frame_position(period)))
@@ -710,6 +739,8 @@ class Core:
             self.report_words.append((base + USER_CYCLE + index, False, word))
         self.frames[-1].users.append(report)
         if user == USERS - 1:
+            for cut_cycle, names in STATUS_CUTS:
+                self.cut_events.append((base + cut_cycle, names))
             self.report_words.append((base + STATUS_CYCLE, False, None))
             self.report_words.append((base + STATUS_CYCLE + 1, True, None))
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8ae1824..2afb9ea 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,7 @@
 # Test case generator
 
 import argparse
+from collections import Counter
 import pathlib
 import sys
 import time
@@ -9,7 +10,7 @@ import numpy as np
 
 from .arith import fraction_of_peak
 from .core import CANCEL
-from .core import (CONTROL, FRAME, FRAME_WORDS, LAST_DELAY, PERIOD, READOUT_LAST, STATUS_CYCLE,
+from .core import (CONTROL, DETECT, FRAME, FRAME_WORDS, LAST_DELAY, PERIOD, READOUT_LAST, STATUS_CYCLE,
                    USER_CYCLE, USERS, Model, lane_of, partition_of, register_address)
 from .scenario import (SLOTS, Stream, header_word, payload_word, reference_packet,
                        register_packet, sample_word, user_packets)
@@ -624,9 +625,10 @@ def case_frames():
         case.check_pair(frame, user, -1)
         case.check_cancelled(frame, user, 3)
     case.check_counts(frames[0], (540, 0, 0, 0))
-    case.check_counts(frames[1], (1051, 0, 1, 0))
-    case.facts.append("The status words must show 540 sets received in frame 0, and 1051 "
-                      "received and 1 dropped in frame 1.")
+    case.check_counts(frames[1], (511, 0, 1, 0))
+    case.facts.append("The status words must show 540 sets received in frame 0, and 511 "
+                      "received and 1 dropped in frame 1, each report counting the sets "
+                      "after the cut of the report before.")
     return case
 
 
@@ -1437,6 +1439,191 @@ def case_both_resets():
     return case
 
 
+# Status counts of release 1.2
+
+COUNT_LIMIT = 0xFFFF
+CUT_CYCLES = (587, 588)
+
+
+class NoiseSets:
+    """Noise sample sets, one draw of 512 periods reused in turn."""
+
+    def __init__(self, rng):
+        self.real, self.imag = frame_samples([], None, rng)
+
+    def values(self, period):
+        return self.real[:, period % FRAME], self.imag[:, period % FRAME]
+
+    def put(self, stream, period, elements=range(8), mark=False, mark_element=0):
+        real, imag = self.values(period)
+        for slot, element in zip(range(10, 10 + len(elements)), elements):
+            stream.put(period, slot, sample_word(element, int(real[element]), int(imag[element]),
+                                                 mark and element == mark_element))
+
+    def run(self, stream, first, count, marks=(), skip=()):
+        for period in range(first, first + count):
+            if period not in skip:
+                self.put(stream, period, mark=period in marks)
+
+
+def phase_release(stream, assert_edge, phase, length=12):
+    """Core reset from an edge, as short as allowed, whose new run takes words at cycles of a phase."""
+    while (1 - (assert_edge + length) - stream.lag) % 3 != phase:
+        length += 1
+    stream.core_reset(assert_edge, length)
+
+
+def case_counts():
+    case = Case("counts", 1212, [
+        "Status counts of release 1.2: each count covers the events taken after the "
+        "previous report's cut of that count, up to its own cut (cycle 587 of period 539 "
+        "for status 0, cycle 588 for status 1), and stops at 65,535. No user is enabled, "
+        "so every user block reads zero. The codes of page 0 are loaded in periods 0 to "
+        "11 of the first run and kept by the memories through the core resets.",
+        "First run: a mark in period 0 starts frame 0, and stray payload words are "
+        "dropped in period 100 and in cycles 583 and 586 of period 539. A core reset of "
+        "the minimum length is asserted in cycle 588 of period 539, the cut cycle of "
+        "status 1, after the cut of status 0 and after the user words of the report, so "
+        "the report ends after user 11 with no status word.",
+        "Second run: a good set without a mark in period 0 (received), three element "
+        "words in period 1 (flagged), a first mark in period 2 and two stray payload "
+        "words in period 1 (dropped packets). A core reset is asserted in cycle 300 of "
+        "period 3, in the middle of the interval of the first report, so none of these "
+        "counts may reach a report.",
+        "Third run, whose words are taken in cycles that are 0 modulo 3: before the first "
+        "mark, periods 0, 3 and 5 carry good sets without a mark (received), period 1 "
+        "sends elements 3 and 4 swapped and period 4 marks element 3 only (both flagged), "
+        "and period 2 carries no sample word (not counted). The first mark comes late, "
+        "in period 6, and the first report (frame 0, period 545 of the run) counts from "
+        "the core reset, including those five sets.",
+        "Around the first cut the sets of frame periods 537 to 542 are received, dropped, "
+        "flagged, then past the cut dropped, flagged and received, so each set count has "
+        "a set of its kind on either side of the cut (sets close only in cycle 511 of "
+        "their period). In period 545 a register header is taken in cycle 585 and another "
+        "in cycle 588, the cut cycle of status 1, which drops the first packet in that "
+        "report. A stream reset of the minimum length then closes the second packet in "
+        "cycle 589, the cycle after the cut, which belongs to the next report.",
+        "From period 20 the configuration slots carry 65,534 stray payload words, then a "
+        "register header and a reserved header (kind 2), which drops the open packet and "
+        "itself in one cycle and takes the count from 65,534 past 65,535, and then four "
+        "more reserved headers, each dropped once. So the packet count of the first report stops at 65,535 and "
+        "hides the drop of cycle 588, whose place the next report shows: a drop moved "
+        "into the next report, or one in cycle 589 lost or moved back, changes its count.",
+        "Around the second cut (period 1057) a stray payload word is dropped in cycle "
+        "582 and a register header is taken in cycle 585. A stream reset closes that "
+        "packet in cycle 588, the cut cycle, so the drop belongs to the second report, "
+        "which counts 3 dropped packets."])
+    stream = case.stream
+    rng = case.rng
+    sets = NoiseSets(rng)
+    codes = codes_of(0)
+    cut_period = READOUT_LAST
+
+    # First run: a full frame 0 whose report is cut by a core reset in the cut cycle of status 1
+    load_page(stream, 0, codes, 0)
+    sets.run(stream, 0, cut_period + 1, marks=(0, FRAME))
+    stream.send(100, 40, [payload_word(0x11), payload_word(0x12)])
+    for cycle in (583, 586):
+        stream.put_edge(stream.cycle_edge(cut_period * PERIOD + cycle), payload_word(cycle))
+    reset_edge = stream.cycle_end_edge(cut_period * PERIOD + CUT_CYCLES[1] - 1)
+    last_user_edge = stream.cycle_end_edge(cut_period * PERIOD + USER_CYCLE + 5)
+
+    # Second run: counts of three periods dropped by a core reset
+    phase_release(stream, reset_edge, 2)
+    sets.put(stream, 0)
+    sets.put(stream, 1, elements=range(3))
+    sets.put(stream, 2, mark=True)
+    stream.send(1, 40, [payload_word(0x21), payload_word(0x22)])
+    middle_edge = stream.cycle_end_edge(3 * PERIOD + 300)
+
+    # Third run: late first mark, cut events, a packet count that stops
+    phase_release(stream, middle_edge, 0)
+    first = 6
+    cut_a = first + cut_period
+    cut_b = cut_a + FRAME
+    special = {0: "good", 1: "swapped", 2: "none", 3: "good", 4: "mark3", 5: "good",
+               cut_a - 2: "good", cut_a - 1: "none", cut_a: "short",
+               cut_a + 1: "none", cut_a + 2: "swapped", cut_a + 3: "good"}
+    for period in range(cut_b + 1):
+        kind = special.get(period, "good")
+        if kind == "good":
+            sets.put(stream, period, mark=period >= first and (period - first) % FRAME == 0)
+        elif kind == "swapped":
+            sets.put(stream, period, elements=(0, 1, 2, 4, 3, 5, 6, 7))
+        elif kind == "short":
+            sets.put(stream, period, elements=(0, 1, 2, 3, 4, 6, 7))
+        elif kind == "mark3":
+            sets.put(stream, period, mark=True, mark_element=3)
+    strays = COUNT_LIMIT - 1
+    stream.send(20, 0, [payload_word(index) for index in range(strays)]
+                + [header_word(0, 0x100)] + [header_word(2, 0x33 + index) for index in range(5)])
+
+    # Both kinds of drop next to the first cut
+    base = cut_a * PERIOD
+    stream.put_edge(stream.cycle_edge(base + 585), header_word(0, register_address(0, DETECT)))
+    stream.put_edge(stream.cycle_edge(base + 588), header_word(0, register_address(1, DETECT)))
+    stream.stream_reset(stream.cycle_end_edge(base + 588), 12)
+
+    # A stream reset drop in the second cut cycle
+    base = cut_b * PERIOD
+    stream.put_edge(stream.cycle_edge(base + 582), payload_word(0x582))
+    stream.put_edge(stream.cycle_edge(base + 585), header_word(0, register_address(2, DETECT)))
+    stream.stream_reset(stream.cycle_end_edge(base + 587), 12)
+    stream.end_after(report_end_edge(stream, first + FRAME))
+
+    frames = [Frame(2, number, []) for number in range(2)]
+    case.frames += frames
+    wanted = [(3 + cut_a - first - 1, 2 + 1, 1, COUNT_LIMIT), (FRAME - 2, 1, 1, 3)]
+    for frame, counts in zip(frames, wanted):
+        case.check_counts(frame, counts)
+    case.facts.append(f"The status words must show {wanted[0][0]} sets received, {wanted[0][1]} "
+                      f"flagged, {wanted[0][2]} dropped and {wanted[0][3]} packets dropped in frame 0 "
+                      f"of the third run, and {wanted[1][0]} received, {wanted[1][1]} flagged, "
+                      f"{wanted[1][2]} dropped and {wanted[1][3]} packets dropped in frame 1.")
+
+    def cut_report(model):
+        core = model.cores[0]
+        report = core.frames[0] if core.frames else None
+        last = core.output[-1][0] if core.output else None
+        print(f"  first run: last report word at edge {last}, last user word due at edge "
+              f"{last_user_edge}, reset asserted after edge {reset_edge}, "
+              f"status {report.status if report else None}")
+        if report is None or report.status or report.complete or last != last_user_edge:
+            return ["first run: the report is not cut after its user words"]
+        return []
+
+    def quiet(model):
+        words = len(model.cores[1].output)
+        print(f"  second run: {words} report words, reset in cycle 300 of period 3")
+        return [f"second run sends {words} report words"] if words else []
+
+    def stop(model):
+        core = model.cores[2]
+        packets = Counter(cycle for cycle, name in core.count_events if name == "dropped_packets")
+        doubles = [cycle for cycle, count in packets.items() if count == 2]
+        before = [sum(count for c, count in packets.items() if c < cycle) for cycle in doubles]
+        print(f"  third run: double drops in cycles {doubles}, with {before} drops before them")
+        if len(doubles) != 1 or before[0] != COUNT_LIMIT - 1:
+            return ["third run: no double drop at a count of 65,534"]
+        return []
+
+    def cut_events(model):
+        core = model.cores[2]
+        problems = []
+        for period, cycle, report in ((cut_a, 588, 0), (cut_a, 589, 1), (cut_b, 588, 1)):
+            taken = (period * PERIOD + cycle, "dropped_packets") in core.count_events
+            print(f"  third run: packet drop in cycle {cycle} of period {period}: {taken}")
+            if not taken:
+                problems.append(f"no packet drop in cycle {cycle} of period {period}")
+        outcomes = [outcome for period, outcome, _ in core.sets if cut_a - 2 <= period <= cut_a + 3]
+        print(f"  third run: sets of periods {cut_a - 2} to {cut_a + 3}: {', '.join(outcomes)}")
+        if outcomes != ["received", "dropped", "flagged", "dropped", "flagged", "received"]:
+            problems.append(f"sets around the first cut: {outcomes}")
+        return problems
+    case.checks += [cut_report, quiet, stop, cut_events]
+    return case
+
+
 CASES = {
     "workload": (case_workload, "sustained traffic, all 12 users found in every frame, the "
                  "cycle figure", "R2, R6"),
@@ -1457,6 +1644,10 @@ CASES = {
                     "their way to the memory, stream resets at the three phases inside packets "
                     "and sets, resets with test_mode at 1, two lanes of a partition despreading "
                     "the same delays in each pass", "R4"),
+    "counts": (case_counts, "status counts of release 1.2: events in and after the cut "
+               "cycles, a core reset in mid-interval and one in a cut cycle, a stream reset "
+               "next to each cut, a late first mark, the packet count stopping at 65,535",
+               "R4, R6"),
 }
 
 REVIEW = [
@@ -1468,7 +1659,8 @@ REVIEW = [
     ("R4", "core_reset, both_resets (also with test_mode at 1)"),
     ("R5", "sets (9 users not found, disabled users 4 and 5), every case through its users not "
            "found, gate-level simulation from random starts"),
-    ("R6", "sets (received, flagged and dropped counts), workload (cycle figure)"),
+    ("R6", "sets (received, flagged and dropped counts), workload (cycle figure), counts "
+           "(counts of each report interval at their cuts, the packet count stopping at 65,535)"),
     ("R7", "no case, trial synthesis"),
     ("R8", "no case, floorplan check and global-route congestion map"),
     ("R9", "no case, sign-off early run (sdc)"),
@@ -1579,8 +1771,8 @@ def write_index():
         lines += [f"   * - ``{name}``", f"     - {-(-words // FRAME_WORDS)}", f"     - {edges / PERIOD:.0f}",
                   f"     - {edges}", f"     - {summary}", f"     - {rows}"]
     lines += ["", *wrap_text(f"The cases take {total} core cycles in all. The frames column counts "
-                             "the frames reported, of which the last one of ``core_reset`` is cut "
-                             "short by a reset."), ""]
+                             "the frames reported, of which the last one of ``core_reset`` and the "
+                             "first one of ``counts`` are cut short by a reset."), ""]
     lines += wrap_text("The folder ``eco`` holds no bench case but the tighter layout constraints "
                        "of ``make eco-demo``, written by hand.") + [""]
     lines += ["Review coverage", "---------------", ""]
diff --git a/model/selfcheck.py b/model/selfcheck.py
index cf886c7..923db22 100644
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -207,6 +207,64 @@ def check_set_counts(bad):
     return counts == (5, 2, 1, 3), f"received, flagged, dropped sets, dropped packets {counts}"
 
 
+def cut_stream(late, strays=0):
+    """Frame 0 to its report, with a packet drop in the cut cycle of status 1 and one after it.
+
+    Words are taken in cycles that are 0 modulo 3. Set 539 is flagged and set 540
+    dropped, on either side of the cuts. With late set, the drops come 3 cycles later.
+    """
+    stream = Stream(release=13)
+    zeros = np.zeros(8, int)
+    for period in range(541):
+        if period == 539:
+            for element in range(7):
+                stream.put(period, 10 + element, sample_word(element, 0, 0))
+        elif period != 540:
+            stream.sample_set(period, (zeros, zeros), mark=period in (0, FRAME))
+    if strays:
+        stream.send(20, 0, [payload_word(index) for index in range(strays)]
+                    + [header_word(0, 0x100)] + [header_word(2, 0)] * 4)
+    base = 539 * PERIOD + 3 * int(late)
+    stream.put_edge(stream.cycle_edge(base + 585), header_word(0, 0x100))
+    stream.put_edge(stream.cycle_edge(base + 588), header_word(0, 0x101))
+    stream.stream_reset(stream.cycle_end_edge(base + 588), 12)
+    stream.end_after(stream.cycle_end_edge(540 * PERIOD + 599))
+    model = Model()
+    model.run(stream.all_events())
+    return model
+
+
+@check
+def check_count_cuts(bad):
+    """A drop in the cut cycle is reported, one in the cycle after it and the sets after the cut are not."""
+    core = cut_stream(bad).cores[0]
+    reported = core.frames[0].status if core.frames else None
+    running = (core.received, core.flagged, core.dropped_sets, core.dropped_packets)
+    good = reported == (539, 1, 0, 1) and running == (0, 0, 1, 1)
+    return good, f"reported {reported}, counted after the cuts {running}"
+
+
+@check
+def check_count_limit(bad):
+    """A packet count passes 65,535 by a double drop at 65,534 and stops there."""
+    strays = 65534 - 6 if bad else 65534
+    core = cut_stream(False, strays).cores[0]
+    reported = core.frames[0].status[3] if core.frames else None
+    return reported == 0xFFFF, f"{strays} stray payload words, then a double drop: {reported} reported"
+
+
+@check
+def check_cut_guard(bad):
+    """The model's check of its cuts is silent on its own counts and flags a count off by one."""
+    core = cut_stream(False).cores[0]
+    if bad:
+        name, start, end, value = core.cuts[-1]
+        core.cuts[-1] = (name, start, end, value + 1)
+    core.guards = []
+    core.check_cuts()
+    return not core.guards, f"{len(core.cuts)} cuts, guards {core.guards}"
+
+
 @check
 def check_absent_users(bad):
     """A register write and a reference packet for users past the last one are dropped and counted."""
