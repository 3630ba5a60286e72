diff --git a/tb/README.rst b/tb/README.rst
index 53657d5..a47bf24 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,8 +3,8 @@ Top-level testbench
 
 ``laurel_hrx_tb`` runs ``laurel_hrx`` through one case of the reference model
 and checks every report word against the words the model expects. The case is
-read from ``tests/cases/<name>/events.hex`` (stream words, resets and the end
-of the run) and ``expect.hex`` (report words with their edges), in the vector
+read from ``<cases>/<name>/events.hex`` (stream words, resets and the end
+of the run), with ``<cases>`` given by ``+cases`` and ``tests/cases/`` by default, and ``expect.hex`` (report words with their edges), in the vector
 format that the model writes. The testbench also checks the report layout of
 the Laurel-HRX interface specification on its own, so a fault that the model
 shares with the design is still caught where the layout gives it away.
@@ -42,7 +42,9 @@ plusargs:
    * - plusarg
      - use
    * - ``+test=NAME``
-     - case directory under ``tests/cases/`` (required)
+     - case directory under the case folder (required)
+   * - ``+cases=FOLDER/``
+     - case folder, with its trailing slash; ``tests/cases/`` when absent
    * - ``+period_ns=P``
      - ``core_clk`` period in ns, 8.680 when absent
 
@@ -56,7 +58,8 @@ Vector files
 Each line of ``events.hex`` and ``expect.hex`` is an 80-bit hex number with
 the entry type in [79:72], a core edge in [71:40] and an argument in [31:0].
 Events come in edge order, and expected words in strictly increasing edge
-order.
+order. Each file holds at most 131,072 entries; the ``counts`` case needs
+78,540 events for its 65,540 dropped packets.
 
 .. list-table::
    :header-rows: 1
@@ -155,9 +158,11 @@ expected list.
        is not near, its range lies between -128 and 447 x 256 + 128, and the
        unused upper bits of words 1 and 5 are zero
    * - status
-     - received, flagged and dropped sets grow by 512 together from one frame
-       to the next, and the first frame after core reset counts no more sets
-       than periods have passed
+     - each count covers one report interval (release 1.2): in a report that
+       follows another of the same core run the received, flagged and dropped
+       sets add up to 512, and the first report after core reset counts no
+       more sets than periods have passed; each of the four counts that
+       differs from the model's is named with both values
 
 A core reset ends the frame being reported, so the checks start again with
 the next frame 0.
@@ -223,12 +228,17 @@ Each run is one ``+test`` plusarg, and sign-off adds ``+period_ns`` last.
        inside packets and sample sets, a core reset and a stream reset with
        ``test_mode`` at 1, and two lanes of a partition despreading the same
        delays in each pass
+   * - ``counts``
+     - the status counts of release 1.2: packet drops in and after the cut
+       cycle of status 1, sets of each kind on either side of a cut, a core
+       reset in a cut cycle and one in mid-interval, stream resets next to
+       both cuts, a late first mark, and the packet count stopping at 65,535
 
 For the ``workload`` run the testbench also counts the sample sets it sends.
 It prints ``FIGURE cycles_per_sample_set N``, with N the number of core edges
 from the first to the last set sent divided by one less than the sets
-processed (received and flagged in the last status words), and fails when the
-sets sent and the sets processed differ.
+processed (received and flagged, summed over the status words of every
+report), and fails when the sets sent and the sets processed differ.
 
 Run time
 --------
@@ -269,6 +279,11 @@ so compare figures only between runs made alike.
        machine (load average 11)
      - 28.4
 
+With ECO 1 the bench also runs ``counts`` (960,931 cycles), so the eight runs
+take 3,855,661 cycles. Its ``--only lock,design,bench,coverage -j 4`` run of
+the patched copy gave 36.2 s, with 8.6 s for ``counts``. A loaded machine
+takes longer: a whole sign-off run on 8 jobs took 42 s, over the 40 s budget.
+
 Continuous integration
 ----------------------
 
diff --git a/tb/laurel_hrx_tb.sv b/tb/laurel_hrx_tb.sv
index 1d044bc..a7075dd 100644
--- a/tb/laurel_hrx_tb.sv
+++ b/tb/laurel_hrx_tb.sv
@@ -5,7 +5,7 @@
 module laurel_hrx_tb;
 
   // Report layout and limits
-  localparam int EntryLimit = 65536;
+  localparam int EntryLimit = 131072;
   localparam int PeriodCycles = 600;
   localparam int FramePeriods = 512;
   localparam int Users = 12;
@@ -65,6 +65,7 @@ module laurel_hrx_tb;
   int          event_count;
   int          expect_count;
   string       test_name;
+  string       case_folder;
   real         period_ns;
   int          end_edge;
 
@@ -102,6 +103,11 @@ module laurel_hrx_tb;
   int          flagged;
   int          dropped;
   int          packets_dropped;
+  int          processed_total;
+
+  // Status words that the model expects at the edges of the two last words
+  logic [31:0] expected_status [2];
+  bit          expected_seen [2];
 
   // Sample sets sent
   int sets_sent;
@@ -279,6 +285,8 @@ module laurel_hrx_tb;
           frame_word = 0;
           headers_seen = 0;
           status_seen = 1'b0;
+          expected_seen[0] = 1'b0;
+          expected_seen[1] = 1'b0;
           expect_word = 0;
           progress($sformatf("core reset until edge %0d", core_release_edge));
         end
@@ -344,29 +352,46 @@ module laurel_hrx_tb;
     end
   endtask
 
-  // Check the status words against the previous frame
+  // Compare one count of a report with the model's
+  task automatic compare_count(string name, int got, int wanted);
+    if (got != wanted)
+      check_failed($sformatf("frame %0d: %s %0d, the model counts %0d", frame_number, name, got, wanted));
+  endtask
+
+  // Check the status words of a report
+  // Each count covers the events after the previous report's cut of that
+  // count, up to its own cut, and stops at 65,535. In a report that follows
+  // another of the same core run, every period of the frame counts one set.
   task automatic check_status(logic [31:0] last_word);
     int sets;
-    int previous_sets;
     int periods;
     bit follows;
 
     follows = status_seen && status_header == headers_seen - 1;
-    previous_sets = (received + flagged + dropped) & 16'hffff;
-    if (follows && (((int'(status_word[31:16]) - received) & 16'hffff) > FramePeriods
-                    || ((int'(status_word[15:0]) - flagged) & 16'hffff) > FramePeriods
-                    || ((int'(last_word[31:16]) - dropped) & 16'hffff) > FramePeriods))
-      check_failed("a set count went back or grew by more than a frame");
     received = int'(status_word[31:16]);
     flagged = int'(status_word[15:0]);
     dropped = int'(last_word[31:16]);
     packets_dropped = int'(last_word[15:0]);
-    sets = (received + flagged + dropped) & 16'hffff;
+    sets = received + flagged + dropped;
+    processed_total += received + flagged;
+
+    // Name each count that differs from the model's
+    if (expected_seen[0] && expected_seen[1]) begin
+      compare_count("sets received", received, int'(expected_status[0][31:16]));
+      compare_count("sets flagged", flagged, int'(expected_status[0][15:0]));
+      compare_count("sets dropped", dropped, int'(expected_status[1][31:16]));
+      compare_count("packets dropped", packets_dropped, int'(expected_status[1][15:0]));
+    end else begin
+      check_failed($sformatf("frame %0d: status words where the model expects none", frame_number));
+    end
+    expected_seen[0] = 1'b0;
+    expected_seen[1] = 1'b0;
 
-    // Expect one counted set for each period after the first mark
+    // Expect one counted set for each period of the frame, or at most one
+    // for each period since core reset in the first report
     if (follows) begin
-      if (((sets - previous_sets) & 16'hffff) != FramePeriods)
-        check_failed($sformatf("sets counted grew by %0d in a frame", (sets - previous_sets) & 16'hffff));
+      if (sets != FramePeriods)
+        check_failed($sformatf("%0d sets counted in the frame after the previous report", sets));
     end else begin
       periods = (core_edge - core_start) / PeriodCycles + 1;
       if (sets > periods)
@@ -441,6 +466,10 @@ module laurel_hrx_tb;
       else if (report_data != word || report_last != (kind == ExpectLast))
         mismatch($sformatf("%s expected %08h last %0b, got %08h last %0b",
                            word_name(expect_word), word, kind == ExpectLast, report_data, report_last));
+      if (expect_word >= FrameWords - 2 && expect_word < FrameWords) begin
+        expected_status[expect_word - (FrameWords - 2)] = word;
+        expected_seen[expect_word - (FrameWords - 2)] = 1'b1;
+      end
       expect_word = (kind == ExpectLast) ? 0 : expect_word + 1;
       expect_index++;
       next_expect_edge = expect_index < expect_count ? entry_edge(expects[expect_index]) : -1;
@@ -456,13 +485,14 @@ module laurel_hrx_tb;
   endtask
 
   // Print the sample set figure and compare sets sent with sets processed
+  // The sets processed are the received and flagged counts of every report.
   task automatic finish_workload();
     int processed;
     if (!status_seen) begin
       check_failed("no status words for the sample set count");
       return;
     end
-    processed = received + flagged;
+    processed = processed_total;
     $display("sample sets sent %0d, processed %0d", sets_sent, processed);
     if (processed > 1)
       $display("FIGURE cycles_per_sample_set %0d",
@@ -479,13 +509,14 @@ module laurel_hrx_tb;
       $display("no +test given");
       stop_run(1'b0);
     end
-    load_table({"tests/cases/", test_name, "/events.hex"}, 1'b1, event_count);
-    load_table({"tests/cases/", test_name, "/expect.hex"}, 1'b0, expect_count);
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/";
+    load_table({case_folder, test_name, "/events.hex"}, 1'b1, event_count);
+    load_table({case_folder, test_name, "/expect.hex"}, 1'b0, expect_count);
     if (event_count == 0 || expect_count == 0) stop_run(1'b0);
     check_vectors();
     if (vector_errors != 0) stop_run(1'b0);
-    $display("test %s: %0d events, %0d expected words, end at edge %0d, core period %0.3f ns",
-             test_name, event_count, expect_count, end_edge, period_ns);
+    $display("test %s from %s: %0d events, %0d expected words, end at edge %0d, core period %0.3f ns",
+             test_name, case_folder, event_count, expect_count, end_edge, period_ns);
 
     // Arm the watchdog
     fork
