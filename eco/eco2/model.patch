--- a/model/README.rst
+++ b/model/README.rst
@@ -118,6 +118,14 @@
 count that differs is a model guard, which makes the generator refuse the
 case.
 
+This copy of the model carries ECO 2 (specification, section ECO 2). The
+packet count leaves out a register write to an address from 0x1C0 to 0x1FF
+whose payload word is taken and a reference header whose user field is 12 to
+15, the users of the 16-user part. Both packets are still discarded. An
+incomplete packet for those users, closed by a header or a stream reset, and
+every payload word outside a packet still count. The case ``absent_users``
+puts each of these next to drops that count.
+
 Each case is checked when it is written: every reply must be reported at its
 delay, with its near mark and telemetry bits, and the cases that count sets or
 packets must show the counts that their README gives. Where a case plants a
--- a/model/core.py
+++ b/model/core.py
@@ -45,6 +45,11 @@
 READOUT_FIRST = FRAME + 16
 READOUT_LAST = READOUT_FIRST + USERS - 1
 
+# Register addresses and reference users of users 12 to 15, which the 16-user
+# part has. Their packets are discarded without a count.
+ABSENT_ADDRESSES = range(0x1C0, 0x200)
+ABSENT_USERS = range(12, 16)
+
 
 def partition_of(user):
     return user // LANES
@@ -339,9 +344,11 @@
             self.packet_user = data & 0xF
             self.packet_count = 0
         else:
-            # A reference header whose user field names no user is dropped as a reserved kind
+            # A reference header whose user field names no user is dropped as a reserved kind,
+            # and counted unless it names user 12 to 15
             self.decoder = RESERVED
-            self.count_packet(cycle)
+            if kind != 1 or data & 0xF not in ABSENT_USERS:
+                self.count_packet(cycle)
 
     def take_payload(self, cycle, data):
         if self.decoder == IDLE:
@@ -349,7 +356,8 @@
         elif self.decoder == REGISTER:
             target = decode_address(self.packet_address)
             if target is None:
-                self.count_packet(cycle)
+                if self.packet_address not in ABSENT_ADDRESSES:
+                    self.count_packet(cycle)
             else:
                 self.pending_writes.append((cycle, target, data & 0xFFFFFF))
             self.decoder = IDLE
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,7 +21,7 @@
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 CASE_DIR = ROOT / "tests" / "cases"
-COMMAND = "make cases"
+COMMAND = "make eco2-source"
 CODE_SEED = 7
 
 # Sets after a frame up to the last report word of that frame
@@ -1007,7 +1007,7 @@
 
     def counts(model):
         status = model.frames[0].status
-        wanted = (540, 0, 0, 14)
+        wanted = (540, 0, 0, 11)
         return [] if status == wanted else [f"status counts {status}, expected {wanted}"]
 
     def settings(model):
@@ -1079,8 +1079,10 @@
                 problems.append(f"the {label} for an absent user would not change user {user}")
         return problems
     case.checks += [counts, settings, open_window, last_update, past_limit, slim_margin, absent_users]
-    case.facts.append("The status words must show 14 packets dropped: the two cut short and the "
-                      "stray word of period 18, ten in period 20 and the write of period 31.")
+    case.facts.append("The status words must show 11 packets dropped: the two cut short and the "
+                      "stray word of period 18, and eight in period 20. The write to 0x1F6 and the "
+                      "reference packet for user 13 in period 20 and the write to user 12 in period "
+                      "31 are discarded without a count, as ECO 2 asks.")
     return case
 
 
@@ -1624,6 +1626,91 @@
     return case
 
 
+# Packets for users 12 to 15 (ECO 2)
+
+def case_absent_users():
+    case = Case("absent_users", 1404, [
+        "Packets for users 12 to 15 under ECO 2: a register write to 0x1C0 to 0x1FF and a "
+        "reference packet whose header names user 12 to 15 are discarded without a count, "
+        "while every other drop counts once, also right after such a packet. No user is "
+        "enabled, so every user block reads zero. The codes of page 0 are loaded in "
+        "periods 0 to 11, and every period carries a good sample set.",
+        "Period 100: a write to user 13, then a reference packet for user 5 cut short after "
+        "five payload words by the header of a write to user 2 (1 drop, in the cycle of "
+        "that header), then a complete reference packet for user 13 (no drop).",
+        "Period 101: a write to user 13, then two payload words outside a packet (2 drops, "
+        "one in the cycle of each word).",
+        "Period 102: the header of a write to user 13, cut short by the header of a write to "
+        "user 2 (1 drop, in the cycle of that header). Period 103: the header of a write to "
+        "user 14, closed by a stream reset (1 drop, in the cycle in which the core sees "
+        "the stream side in reset).",
+        "Period 104: a payload word outside a packet (1 drop), a complete write to user 13, "
+        "a complete reference packet for user 14, then a header of kind 3 whose user field "
+        "is 14 and a header of kind 2 whose address field is 0x1D0 (1 drop each, in the "
+        "cycle of the header).",
+        "Period 105: writes to 0x1BF, 0x1C0, 0x1FF and 0x200, of which the first and the "
+        "last count (1 drop each, when the payload word is taken), then the header of a "
+        "write to user 3, cut short by the header of a reference packet for user 15 on "
+        "page 5, which drops the open write alone (1 drop, in the cycle of that header), "
+        "and the rest of that packet."])
+    stream = case.stream
+    sets = NoiseSets(case.rng)
+    codes = codes_of(0)
+    load_page(stream, 0, codes, 0)
+    sets.run(stream, 0, READOUT_LAST + 1, marks=(0, FRAME))
+
+    # Place one ordering a period
+    orderings = {
+        100: (register_packet(register_address(13, DETECT), 0x0100)
+              + reference_packet(0, 5, codes[5])[:6]
+              + register_packet(register_address(2, DETECT), 0x0200)
+              + reference_packet(0, 13, codes[1]), 1),
+        101: (register_packet(register_address(13, CONTROL), 0x08)
+              + [payload_word(0x101), payload_word(0x102)], 2),
+        102: ([header_word(0, register_address(13, DETECT))]
+              + register_packet(register_address(2, CANCEL), 0x0300), 1),
+        103: ([header_word(0, register_address(14, CONTROL))], 1),
+        104: ([payload_word(0x104)]
+              + register_packet(register_address(13, 5), 0x0055)
+              + reference_packet(0, 14, codes[2])
+              + [header_word(3, 14), header_word(2, 0x1D0)], 3),
+        105: (register_packet(0x1BF, 1) + register_packet(0x1C0, 2) + register_packet(0x1FF, 3)
+              + register_packet(0x200, 4) + [header_word(0, register_address(3, DETECT))]
+              + reference_packet(5, 15, codes[3]), 3),
+    }
+    for period, (words, _) in orderings.items():
+        stream.send(period, 40, words)
+
+    # Close the open write of period 103 with a stream reset
+    header_cycle = stream.edge_cycle(stream.slot_edge(103, 40))
+    stream.stream_reset(stream.cycle_end_edge(header_cycle + 30), 12)
+    stream.end_after(report_end_edge(stream, 0))
+
+    frame = Frame(0, 0, [])
+    case.frames.append(frame)
+    dropped = sum(drops for _, drops in orderings.values())
+    case.check_counts(frame, (READOUT_LAST + 1, 0, 0, dropped))
+    case.facts.append(f"The status words must show {READOUT_LAST + 1} sets received and {dropped} "
+                      f"packets dropped.")
+
+    def drops_by_period(model):
+        core = model.cores[0]
+        counted = Counter(cycle // PERIOD for cycle, name in core.count_events if name == "dropped_packets")
+        problems = []
+        for period, (_, wanted) in orderings.items():
+            cycles = [cycle % PERIOD for cycle, name in core.count_events
+                      if name == "dropped_packets" and cycle // PERIOD == period]
+            print(f"  period {period}: {counted[period]} drops in cycles {cycles}, expected {wanted}")
+            if counted[period] != wanted:
+                problems.append(f"period {period}: {counted[period]} drops, expected {wanted}")
+        others = sum(count for period, count in counted.items() if period not in orderings)
+        if others:
+            problems.append(f"{others} drops outside the periods of the orderings")
+        return problems
+    case.checks.append(drops_by_period)
+    return case
+
+
 CASES = {
     "workload": (case_workload, "sustained traffic, all 12 users found in every frame, the "
                  "cycle figure", "R2, R6"),
@@ -1648,6 +1735,8 @@
                "cycles, a core reset in mid-interval and one in a cut cycle, a stream reset "
                "next to each cut, a late first mark, the packet count stopping at 65,535",
                "R4, R6"),
+    "absent_users": (case_absent_users, "ECO 2: packets for users 12 to 15 discarded without a "
+                     "count, beside drops that still count", "R6"),
 }
 
 REVIEW = [
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -267,7 +267,7 @@
 
 @check
 def check_absent_users(bad):
-    """A register write and a reference packet for users past the last one are dropped and counted."""
+    """A register write and a reference packet for users 12 and 13 are discarded without a count."""
     first = USERS - 2 if bad else USERS
     stream = Stream()
     stream.send(0, 40, register_packet(register_address(first, CONTROL), 0x0B)
@@ -279,7 +279,7 @@
     registers = core.live_registers(core.epoch.last_cycle)
     enabled = [user for user in range(USERS) if registers[(user, CONTROL)]]
     written = int(model.memories.reference_written.sum())
-    good = core.dropped_packets == 2 and not written and not enabled
+    good = core.dropped_packets == 0 and not written and not enabled
     return good, (f"users {first} and {first + 1}: {core.dropped_packets} packets dropped, "
                   f"{written} chips written, users enabled {enabled}")
 
