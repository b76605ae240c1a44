# testbench changes of release 1.3 (reset and restart runs), written by diff -ruN a/tb b/tb
diff -ruN a/tb/line_monitor.svh b/tb/line_monitor.svh
--- a/tb/line_monitor.svh
+++ b/tb/line_monitor.svh
@@ -98,6 +98,23 @@
 bit monitor_b3_switched [48];
 int monitor_b3_after [48];
 
+// reset runs: the H1 bytes of each transmit frame, and the pass-through rules at a transmit restart
+realtime monitor_h1_time = 0;
+int monitor_h1_frame = -1;
+logic [7:0] monitor_h1_value [48];
+bit monitor_pt_strict = 0;
+bit monitor_pt_first = 0;
+bit monitor_pt_zero_allowed = 0;
+realtime monitor_pt_restart_time = 0;
+realtime monitor_restart_time = 0;
+realtime monitor_frame_time = 0;
+int monitor_spe_count [48];
+// the reset runs also end a frame at tx_data held at zero, and count an adjustment cut short by path AIS
+bit monitor_reset_rules = 0;
+int monitor_zero_run = 0;
+int monitor_pt_zero_frames = 0;
+int monitor_pt_repeats = 0;
+
 // results
 int monitor_errors = 0;
 int monitor_tolerated = 0;
@@ -187,6 +204,9 @@
   monitor_sync = 1;
   monitor_restart_quiet = 0;
   monitor_restart_sums = first_sums;
+  monitor_pt_first = 1;
+  monitor_pt_zero_allowed = 1;
+  monitor_pt_restart_time = $realtime;
 endtask
 
 // a store word changes over spi, which frame shows it first is free, so old and new both pass
@@ -230,6 +250,20 @@
   flag = h1[7:4];
   value = {h1[1:0], h2};
   action = ACT_NONE;
+
+  // A re-acquire that starts after the H1 of a justification sends the rest of it as path AIS. The H1 shows
+  // it by the inverted bit 9 or bit 8, and H2 is all ones where a justification would carry the other
+  // inverted bits. An NDF cut short counts as the NDF it shows.
+  if (monitor_reset_rules && h1 != 8'hFF && h2 == 8'hFF && monitor_state[s] == STATE_NORM && flag == 4'b0110
+      && value != 10'(monitor_pointer[s])) begin
+    if ((h1[1:0] ^ 2'(monitor_pointer[s] >> 8)) == 2'b10 && (value ^ 10'(monitor_pointer[s])) != 10'b1010101010) begin
+      monitor_increments[s]++;
+      h1 = 8'hFF;
+    end else if ((h1[1:0] ^ 2'(monitor_pointer[s] >> 8)) == 2'b01 && (value ^ 10'(monitor_pointer[s])) != 10'b0101010101) begin
+      monitor_decrements[s]++;
+      h1 = 8'hFF;
+    end
+  end
   if (h1 == 8'hFF && h2 == 8'hFF) begin
     action = ACT_AIS;
     if (monitor_state[s] != STATE_AIS) begin
@@ -251,6 +285,7 @@
       if (monitor_state[s] == STATE_NORM && monitor_since_adjust[s] < 3)
         monitor_error($sformatf("slot %0d: NDF %0d frames after an adjustment", s, monitor_since_adjust[s]), s);
       action = ACT_NDF;
+      monitor_spe_count[s] = 0;
       monitor_state[s] = STATE_NORM;
       monitor_from_ais[s] = 0;
       monitor_pointer[s] = value;
@@ -331,6 +366,7 @@
     monitor_b3_previous[s] = monitor_b3_sum[s];
     monitor_b3_sum[s] = 0;
     monitor_spe_index[s] = 0;
+    monitor_spe_count[s]++;
     monitor_spe_valid[s] = 1;
     monitor_spe_clean[s] = 1;
   end
@@ -469,9 +505,55 @@
   end
 endfunction
 
+// After a transmit restart or reset no bank is complete, so frames carry 0x00 until a bank whose J0
+// was written after the restart is complete. A bank may be sent again, but never one older than the last.
+function automatic void monitor_passthrough_strict();
+  int frame, slot, behind;
+  bit empty;
+  frame = {monitor_passthrough[4], monitor_passthrough[3]};
+  empty = 1;
+  for (int k = 0; k < 20; k++)
+    if (monitor_passthrough[k] != 8'h00)
+      empty = 0;
+  if (empty) begin
+    if (!monitor_pt_zero_allowed)
+      monitor_violation("pass-through bytes 0x00 while a complete bank was sent before");
+    monitor_pt_zero_frames++;
+    monitor_pt_first = 0;
+    return;
+  end
+  if (monitor_pt_first)
+    monitor_violation($sformatf("pass-through of frame %0d sent in the first frame after a transmit restart, expected 0x00",
+                                frame));
+  slot = frame % 16;
+  if (source_j0_frame[slot] == frame && source_j0_time[slot] < monitor_pt_restart_time)
+    monitor_violation($sformatf("pass-through of frame %0d, whose J0 came %0.1f us before the transmit restart", frame,
+                                (monitor_pt_restart_time - source_j0_time[slot]) / 1us));
+  // a frame that the source sent partly as zeros passes on what arrived
+  for (int k = 0; k < 20; k++)
+    if (monitor_passthrough[k] != passthrough_value(k, frame) && !(source_j0_frame[slot] == frame && source_frame_dirty[slot]))
+      monitor_violation($sformatf("pass-through byte %0d is %02h, expected %02h of frame %0d", k, monitor_passthrough[k],
+                                  passthrough_value(k, frame), frame));
+  if (monitor_passthrough_last >= 0) begin
+    behind = (monitor_passthrough_last - frame) & 16'hFFFF;
+    if (frame == monitor_passthrough_last)
+      monitor_pt_repeats++;
+    else if (behind < 16'h8000)
+      monitor_violation($sformatf("pass-through of frame %0d after frame %0d", frame, monitor_passthrough_last));
+  end
+  monitor_passthrough_last = frame;
+  monitor_passthrough_frames++;
+  monitor_pt_first = 0;
+  monitor_pt_zero_allowed = 0;
+endfunction
+
 function automatic void monitor_passthrough_check();
   int frame;
   bit empty;
+  if (monitor_pt_strict) begin
+    monitor_passthrough_strict();
+    return;
+  end
   if (monitor_passthrough_replaced[3] || monitor_passthrough_replaced[4]) begin
     monitor_passthrough_last = -1;
     return;
@@ -508,6 +590,7 @@
 endfunction
 
 function automatic void monitor_frame_start();
+  monitor_frame_time = $realtime;
   if (monitor_window_request && !monitor_window_open) begin
     monitor_window_open = 1;
     monitor_window_start = $realtime;
@@ -605,6 +688,13 @@
     monitor_b1_sum ^= line;
     if (!(row < 3 && column < 3))
       monitor_b2_sum[b] ^= value;
+    if (row == 3 && column == 0) begin
+      if (b == 0) begin
+        monitor_h1_time = $realtime;
+        monitor_h1_frame = monitor_frames;
+      end
+      monitor_h1_value[b] = value;
+    end
     if (column < 3) begin
       monitor_overhead(row, column, b, value);
     end else begin
@@ -652,12 +742,39 @@
   end
 endfunction
 
+// tx_data held at zero outside the unscrambled overhead of row 0 ends the frame, so that zeros are not read
+// as scrambled bytes; the frame must then restart at A1
+function automatic void monitor_zero_check(input logic [31:0] word);
+  if (!monitor_reset_rules || monitor_sync != 2)
+    return;
+  if ((monitor_sts12 ? word[7:0] : word) != 0 || (monitor_row == 0 && monitor_column < 3)) begin
+    monitor_zero_run = 0;
+    return;
+  end
+  monitor_zero_run++;
+  if (monitor_zero_run < (monitor_sts12 ? 4 : 1))
+    return;
+  monitor_sync = 1;
+  monitor_restart_quiet = 1;
+  monitor_restart_sums = 0;
+  monitor_sums_valid = 0;
+  monitor_frame_full = 0;
+  monitor_frame_ok = 0;
+  for (int s = 0; s < 48; s++)
+    monitor_reset_stream(s);
+  monitor_passthrough_last = -1;
+  monitor_pt_first = 1;
+  monitor_pt_zero_allowed = 1;
+  monitor_zero_run = 0;
+endfunction
+
 function automatic void monitor_word(input logic [31:0] word);
   monitor_words++;
   if ($isunknown(word)) begin
     monitor_violation($sformatf("tx_data %08h has unknown bits", word));
     word = 0;
   end
+  monitor_zero_check(word);
   if (word != 0) begin
     monitor_nonzero_words++;
     monitor_last_nonzero = $realtime;
@@ -675,6 +792,8 @@
       monitor_sync = 0;
     end else begin
       monitor_restarts++;
+      monitor_pt_restart_time = $realtime - 2us;
+      monitor_restart_time = $realtime;
       monitor_sync = 2;
       monitor_row = 0;
       monitor_column = 0;
diff -ruN a/tb/line_source.svh b/tb/line_source.svh
--- a/tb/line_source.svh
+++ b/tb/line_source.svh
@@ -42,6 +42,16 @@
 
 // when the word that completes each framing pattern went onto rx_data
 realtime source_pattern_times [$];
+
+// pointer movements sent on each lead, and when the J0 and the first word of recent frames went out
+int source_sent_increments [48];
+int source_sent_decrements [48];
+int source_sent_ndfs [48];
+realtime source_j0_time [16];
+int source_j0_frame [16];
+realtime source_start_time [16];
+int source_start_frame [16];
+bit source_frame_dirty [16];
 logic [7:0] source_plain;
 logic [31:0] source_plain_word;
 int source_word_count = 0;
@@ -82,6 +92,9 @@
     source_b3_error[s] = 0;
     source_b3_error_bits[s] = 0;
     source_b2_error[s] = 0;
+    source_sent_increments[s] = 0;
+    source_sent_decrements[s] = 0;
+    source_sent_ndfs[s] = 0;
   end
 endtask
 
@@ -102,6 +115,13 @@
     source_b2_previous[b] = 0;
   end
   source_history = 0;
+  for (int i = 0; i < 16; i++) begin
+    source_j0_time[i] = 0;
+    source_j0_frame[i] = -1;
+    source_start_time[i] = 0;
+    source_start_frame[i] = -1;
+    source_frame_dirty[i] = 0;
+  end
 end
 
 function automatic void source_pointer_decision(input int s);
@@ -119,6 +139,12 @@
   end
   if (action == ACT_NDF && source_command_value[s] >= 0)
     source_pointer[s] = source_command_value[s];
+  if (action == ACT_INC)
+    source_sent_increments[s]++;
+  if (action == ACT_DEC)
+    source_sent_decrements[s]++;
+  if (action == ACT_NDF && !source_in_ais[s])
+    source_sent_ndfs[s]++;
   source_command_value[s] = -1;
   source_in_ais[s] = (action == ACT_AIS);
   source_action[s] = action;
@@ -194,6 +220,10 @@
     return source_b2_previous[b] ^ source_b2_error[b];
   end
   k = passthrough_index(row, column, b);
+  if (k == 0) begin
+    source_j0_time[source_frame % 16] = $realtime;
+    source_j0_frame[source_frame % 16] = source_frame;
+  end
   if (k >= 0)
     return passthrough_value(k, source_frame);
   return filler_byte(row, column, b, source_frame);
@@ -224,6 +254,14 @@
       value = source_spe_byte(s, unit == source_pointer[s] && source_member[b] == 0);
   end
 
+  if (row == 0 && column == 0 && b == 0) begin
+    source_start_time[source_frame % 16] = $realtime;
+    source_start_frame[source_frame % 16] = source_frame;
+    source_frame_dirty[source_frame % 16] = 0;
+  end
+  if (source_los || source_lane_zero)
+    source_frame_dirty[source_frame % 16] = 1;
+
   if (row == 0 && column == 1 && b == (source_sts12 ? 3 : 0)) begin
     source_pattern_times.push_back($realtime);
     if (source_pattern_times.size() > 4)
diff -ruN a/tb/pji_chip_tb.sv b/tb/pji_chip_tb.sv
--- a/tb/pji_chip_tb.sv
+++ b/tb/pji_chip_tb.sv
@@ -24,8 +24,10 @@
   );
 
   // watchdog on simulated time
+  // the reset runs sweep a reset over many frames
   initial begin
-    #(12ms);
+    #(1ns);
+    #((bench_test.len() > 6 && bench_test.substr(0, 5) == "reset_" ? 20ms : 12ms) - 1ns);
     $display("BENCH FAIL watchdog: test=%s still running at %0t", bench_test, $realtime);
     $finish;
   end
@@ -180,6 +182,7 @@
   endtask
 
   `include "bench_runs.svh"
+  `include "reset_runs.svh"
 
   initial begin
     void'($value$plusargs("tx_ppm=%f", tx_ppm));
@@ -196,6 +199,9 @@
       "pointer": run_pointer();
       "spi": run_spi();
       "saturation": run_saturation();
+      "reset_rx", "reset_sts12": run_reset_sweep(bench_test == "reset_sts12");
+      "reset_tx": run_reset_tx();
+      "reset_los": run_reset_los();
       default: bench_fail($sformatf("no test named %s", bench_test));
     endcase
     finish_run();
diff -ruN a/tb/reset_runs.svh b/tb/reset_runs.svh
--- a/tb/reset_runs.svh
+++ b/tb/reset_runs.svh
@@ -0,0 +1,737 @@
+// A soft reset at its minimum length is a CTRL write that sets the bit and a second one that clears it. The
+// reset asserts a fixed time after the first write starts, and a transmit word reaches tx_data a fixed time
+// after its issue, so a reset can be placed on a chosen core cycle of the transmit frame. The first reset of
+// each sweep corrects the sum of the two from where it lands.
+real reset_write_ns = 3938.0;
+real reset_issue_ns = 172.0;
+real reset_aim_ns = 0.0;
+realtime spi_write_time = 4080ns;
+
+// the transmit-side H1 onsets reached by a sweep
+int sweep_onsets [13];
+
+task automatic wait_until(input realtime at);
+  if (at > $realtime)
+    #(at - $realtime);
+endtask
+
+task automatic reset_pulse(input logic [31:0] bits);
+  ctrl_write(ctrl_value | bits);
+  ctrl_write(ctrl_value & ~bits);
+endtask
+
+// time on tx_data of the first H1 of slot 0 that comes at least ahead from now, and its frame
+task automatic next_h1(input realtime ahead, output realtime at, output int frame);
+  realtime period;
+  period = 9720 * tx_period_ns * (1.0 + tx_ppm * 1.0e-6) * 1ns;
+  wait (monitor_sync == 2 && monitor_h1_frame >= 0);
+  at = monitor_h1_time;
+  frame = monitor_h1_frame;
+  while (at < $realtime + ahead) begin
+    at += period;
+    frame++;
+  end
+endtask
+
+// start time of a CTRL write whose reset asserts in the core cycle that issues the H1 word of slot 0 plus
+// cycles; the issue cycle ends one edge after the reset asserts when cycles is 0
+function automatic realtime h1_aim(input realtime h1_at, input real cycles);
+  return h1_at - (reset_issue_ns + reset_write_ns + reset_aim_ns) * 1ns + (cycles - 1.0) * core_period_ns * 1ns;
+endfunction
+
+// first issue word of row 3 (0 to 11) whose H1 went out as path AIS in that frame, 12 if none did
+function automatic int h1_onset();
+  for (int w = 0; w < 12; w++)
+    for (int lane = 0; lane < (monitor_sts12 ? 1 : 4); lane++)
+      if (monitor_h1_value[monitor_sts12 ? w : 4 * w + lane] == 8'hFF)
+        return w;
+  return 12;
+endfunction
+
+// transmit words in core cycles, one word a tx_ref_clk period
+function automatic real word_cycles(input real words);
+  return words * tx_period_ns / core_period_ns;
+endfunction
+
+// slots issued in words first to last of a row
+function automatic int word_slot_first(input int word);
+  return monitor_sts12 ? word : 4 * word;
+endfunction
+
+function automatic int word_slot_last(input int word);
+  return monitor_sts12 ? word : 4 * word + 3;
+endfunction
+
+function automatic int slot_word(input int b);
+  return monitor_sts12 ? b : b / 4;
+endfunction
+
+// frame starts that the source put on rx_data from one time to another
+function automatic int source_starts(input realtime from, input realtime to);
+  int count;
+  count = 0;
+  for (int i = 0; i < 16; i++)
+    if (source_start_frame[i] >= 0 && source_start_time[i] >= from && source_start_time[i] < to)
+      count++;
+  return count;
+endfunction
+
+// The framer hunts from the first word after the release and is in frame at the second framing pattern
+// after it. A pattern that went out while the reset was being released may or may not be the first.
+task automatic rx_release_check(input realtime cleared, input string what);
+  logic [31:0] status;
+  realtime start, sample, previous, released, unsure, first;
+  bit found;
+  int polls;
+  released = cleared + spi_write_time + 250ns + 100ns;
+  unsure = cleared + reset_write_ns * 1ns - 100ns;
+  previous = $realtime;
+  polls = 0;
+  do begin
+    start = $realtime;
+    read_status(status);
+    sample = start + 1.4us;
+    if (!status[STATUS_IN_FRAME])
+      previous = sample;
+    polls++;
+  end while (!status[STATUS_IN_FRAME] && polls < 100);
+  if (!status[STATUS_IN_FRAME]) begin
+    bench_fail($sformatf("%s: STATUS %08h, not in frame %0t after the reset", what, status, $realtime - cleared));
+    return;
+  end
+  found = 0;
+  first = 0;
+  foreach (source_pattern_times[i]) begin
+    if (first == 0 && source_pattern_times[i] >= unsure)
+      first = source_pattern_times[i];
+  end
+  foreach (source_pattern_times[i]) begin
+    realtime pattern;
+    pattern = source_pattern_times[i];
+    if (first == 0 || pattern <= first)
+      continue;
+    if (pattern > first + 130us && !(first < released && pattern < first + 260us))
+      continue;
+    if (pattern <= sample && previous < pattern + 1us)
+      found = 1;
+  end
+  if (!found)
+    bench_fail($sformatf("%s: in frame by %0t, last out of frame at %0t, not from the second framing pattern after the release (first at %0t)",
+                         what, sample, previous, first));
+endtask
+
+// tx_data stays zero while the transmit path is in reset, up to the release that the write started at
+// cleared brings
+task automatic tx_zero_check(input realtime cleared, input string what);
+  int nonzero;
+  nonzero = monitor_nonzero_words;
+  wait_until(cleared + reset_write_ns * 1ns);
+  if (monitor_nonzero_words != nonzero)
+    bench_fail($sformatf("%s: %0d nonzero tx words while the transmit path was in reset", what, monitor_nonzero_words - nonzero));
+endtask
+
+// the frame restarts at A1 from the release
+task automatic tx_release_check(input realtime set, input int restarts, input string what);
+  while (monitor_restarts == restarts && $realtime < set + 2 * spi_write_time + 3us)
+    #(100ns);
+  if (monitor_restarts != restarts + 1 || monitor_restart_time > set + 2 * spi_write_time + 250ns + 1.5us)
+    bench_fail($sformatf("%s: %0d restarts at A1, the first %0t after the reset was cleared", what, monitor_restarts - restarts,
+                         monitor_restart_time - set - spi_write_time));
+endtask
+
+// counters and STICKY while the line is clean and nothing overflows
+task automatic line_counters_clean(input logic [31:0] oof, input string what);
+  int index [5] = '{COUNT_B1, COUNT_B2, COUNT_OOF, COUNT_LOF, COUNT_LOS};
+  string name [5] = '{"received B1 errors", "received B2 errors", "OOF declarations", "LOF declarations", "LOS declarations"};
+  for (int i = 0; i < 5; i++)
+    check_counter(index[i], index[i] == COUNT_OOF ? oof : 0, index[i] == COUNT_OOF ? oof : 0, $sformatf("%s: %s", what, name[i]));
+endtask
+
+function automatic void adjustments_base(output int base [48]);
+  for (int s = 0; s < 48; s++)
+    base[s] = monitor_increments[s] + monitor_decrements[s] + monitor_ndfs[s];
+endfunction
+
+// The counters of every lead: the received pointer movements that the source sent since its base, no B3
+// error while the line stays clean, and every adjustment sent on tx_data since its base and only those.
+// Each lead is read in rows 4 to 7, where no H1 is decided and the last one's event has been counted.
+task automatic slot_counters(input int received [48][3], input int sent [48], input bit clean, input bit check_sent,
+                             input string what);
+  for (int b = 0; b < monitor_slots; b++) begin
+    int expected [4];
+    if (source_lead[b] != b)
+      continue;
+    wait (monitor_sync == 2 && monitor_row >= 4 && monitor_row <= 7);
+    expected[0] = source_sent_increments[b] - received[b][0];
+    expected[1] = source_sent_decrements[b] - received[b][1];
+    expected[2] = source_sent_ndfs[b] - received[b][2];
+    expected[3] = monitor_increments[b] + monitor_decrements[b] + monitor_ndfs[b] - sent[b];
+    spi_read_burst(REG_COUNTERS + 5 * b, 5);
+    if (clean && spi_buffer[0] != 0)
+      bench_fail($sformatf("%s: counter %0d (B3 errors of slot %0d) is %0d on a clean line", what, 5 * b, b, spi_buffer[0]));
+    for (int i = 0; i < 3; i++)
+      if (spi_buffer[i + 1] != expected[i])
+        bench_fail($sformatf("%s: counter %0d is %0d, %0d %s sent on the line to slot %0d", what, 5 * b + i + 1,
+                             spi_buffer[i + 1], expected[i], i == 0 ? "increments" : i == 1 ? "decrements" : "NDFs", b));
+    if (check_sent && spi_buffer[4] != expected[3])
+      bench_fail($sformatf("%s: counter %0d is %0d, %0d adjustments sent on slot %0d", what, 5 * b + 4, spi_buffer[4],
+                           expected[3], b));
+  end
+endtask
+
+function automatic void received_base(output int base [48][3]);
+  for (int s = 0; s < 48; s++) begin
+    base[s][0] = source_sent_increments[s];
+    base[s][1] = source_sent_decrements[s];
+    base[s][2] = source_sent_ndfs[s];
+  end
+endfunction
+
+// receive pointers as the source sends them, in NORM
+task automatic slot_rx_as_sent(input string what);
+  spi_read_burst(REG_SLOT_RX, source_slots);
+  for (int b = 0; b < source_slots; b++)
+    if (spi_buffer[b] != {19'h0, 1'(source_member[b] != 0), 2'b00, 10'(source_pointer[source_lead[b]])})
+      bench_fail($sformatf("%s: SLOT_RX[%0d] %08h, pointer %0d sent", what, b, spi_buffer[b],
+                           source_pointer[source_lead[b]]));
+endtask
+
+// no store slipped: SLOT_TX.slip, STICKY.slip_seen and counter 247
+task automatic no_slips(input logic [31:0] slips, input string what);
+  logic [31:0] sticky;
+  spi_read(REG_STICKY, sticky);
+  if (sticky[4])
+    bench_fail($sformatf("%s: STICKY %08h, slip_seen", what, sticky));
+  check_counter(COUNT_SLIPS, slips, slips, $sformatf("%s: store slips counted", what));
+  spi_read_burst(REG_SLOT_TX, monitor_slots);
+  for (int b = 0; b < monitor_slots; b++)
+    if (spi_buffer[b][18])
+      bench_fail($sformatf("%s: SLOT_TX[%0d] %08h, slip", what, b, spi_buffer[b]));
+endtask
+
+// After re-acquire a slot reads from offset 0, so its read pointer is back at offset 0 of an even lap at
+// every 80th byte read; the J1 that ended re-acquire was byte 783. A receive reset on the issue of such a
+// read finds both pointers at offset 0. The read is aimed in rows 4 to 8, before the next adjustment.
+task automatic aim_underflow(input int b, input real cycles, output realtime start, output int position);
+  realtime period;
+  int row, column, ahead, read, frames;
+  period = 9720 * tx_period_ns * (1.0 + tx_ppm * 1.0e-6) * 1ns;
+  wait (monitor_sync == 2 && monitor_row == 4 && monitor_column == 10);
+  row = monitor_row;
+  column = monitor_column + (monitor_slot > b ? 1 : 0);
+  read = 783 * monitor_spe_count[b] + monitor_spe_index[b];
+  ahead = (80 - read % 80) % 80;
+  if (ahead < 40)
+    ahead += 80;
+  column += ahead;
+  while (column > 89) begin
+    column -= 87;
+    row++;
+  end
+  frames = 0;
+  if (row > 8) begin
+    row -= 9;
+    frames = 1;
+  end
+  position = row * 1080 + column * 12 + slot_word(b);
+  start = monitor_frame_time + frames * period + position * tx_period_ns * (1.0 + tx_ppm * 1.0e-6) * 1ns
+          - (reset_issue_ns + reset_write_ns + reset_aim_ns) * 1ns + (cycles - 1.0) * core_period_ns * 1ns;
+endtask
+
+// Receive resets swept over the transmit issue of the H1 bytes of row 3, each from steady traffic: the
+// reset asserts on core cycle c after the issue of slot 0's H1, for every c in cycles. The first reset
+// also measures where resets land, from the first H1 sent as path AIS.
+task automatic rx_reset_sweep(input real cycles [$], input string what);
+  logic [31:0] earlier [48];
+  logic [31:0] frames_rx;
+  int onset, low, high, wanted, frame, starts;
+  realtime h1_at, start, cleared, counted;
+  string faults [4];
+  int counts [4];
+  low = 12;
+  high = -1;
+  foreach (sweep_onsets[w])
+    sweep_onsets[w] = 0;
+  for (int i = 0; i < cycles.size(); i++) begin
+    real c;
+    c = cycles[i];
+
+    // fill of the slots around the aimed H1 words before the reset, then the reset on its core cycle
+    wanted = int'($ceil(c * core_period_ns / tx_period_ns));
+    low = wanted - 2 < 0 ? 0 : wanted - 2;
+    high = wanted + 2 > 11 ? 11 : wanted + 2;
+    next_h1(70us, h1_at, frame);
+    spi_read_burst(REG_SLOT_TX + word_slot_first(low), word_slot_last(high) - word_slot_first(low) + 1);
+    for (int b = word_slot_first(low); b <= word_slot_last(high); b++)
+      earlier[b] = spi_buffer[b - word_slot_first(low)];
+    counted = $realtime + 1.4us;
+    read_counter(COUNT_FRAMES_RX, frames_rx);
+    start = h1_aim(h1_at, c);
+    if (start < $realtime) begin
+      bench_fail($sformatf("%s: reset for cycle %0.1f of H1 missed its time", what, c));
+      continue;
+    end
+    wait_until(start);
+    ctrl_write(ctrl_value | 32'(1) << CTRL_RX_RESET);
+    cleared = $realtime;
+    ctrl_write(ctrl_value & ~(32'(1) << CTRL_RX_RESET));
+
+    // an access in the first cycles after the release, stepping over it
+    #((i * 37 % 300) * 1ns);
+    spi_read_burst(REG_SLOT_TX + word_slot_first(low), word_slot_last(high) - word_slot_first(low) + 1);
+    wait (monitor_h1_frame == frame && !(monitor_row == 3 && monitor_column == 0));
+    onset = h1_onset();
+    sweep_onsets[onset]++;
+    $display("%t %s: receive reset aimed at core cycle %0.1f after the H1 issue of slot 0, first H1 sent as path AIS in word %0d",
+             $realtime, what, c, onset);
+
+    // From the reset until the first read of re-acquire a slot keeps the fill and the pointer of its last H1
+    // in RUN. A slot whose H1 was sent as AIS was issued from the reset on; the first of them may also have
+    // sampled just before it.
+    foreach (faults[kind]) begin
+      faults[kind] = "";
+      counts[kind] = 0;
+    end
+    for (int b = word_slot_first(low); b <= word_slot_last(high); b++) begin
+      logic [31:0] later;
+      int fill, fill_before;
+      bit failed [4];
+      later = spi_buffer[b - word_slot_first(low)];
+      fill = later[15:10];
+      fill_before = earlier[b][15:10];
+      failed[0] = fill > 40;
+      failed[1] = slot_word(b) > onset ? fill != fill_before
+                                       : slot_word(b) == onset && (fill > fill_before + 2 || fill + 2 < fill_before);
+      failed[2] = slot_word(b) > onset && later[9:0] != earlier[b][9:0];
+      failed[3] = !later[16];
+      foreach (failed[kind])
+        if (failed[kind]) begin
+          if (counts[kind] == 0)
+            faults[kind] = kind == 0 ? $sformatf("SLOT_TX[%0d] %08h, fill %0d above 40", b, later, fill)
+                         : kind == 1 ? $sformatf("SLOT_TX[%0d] fill %0d, %0d at its last H1 before the reset", b, fill, fill_before)
+                         : kind == 2 ? $sformatf("SLOT_TX[%0d] pointer %0d, %0d before the reset", b, later[9:0], earlier[b][9:0])
+                         : $sformatf("SLOT_TX[%0d] %08h, not in re-acquire", b, later);
+          counts[kind]++;
+        end
+    end
+    foreach (faults[kind])
+      if (counts[kind] > 0)
+        bench_fail($sformatf("%s: receive reset at H1 word %0d: %s (%0d slots)", what, onset, faults[kind], counts[kind]));
+
+    // the first reset places the rest: resets land on the first word issued after them
+    if (i == 0 && onset > 0 && onset < 12)
+      reset_aim_ns += (word_cycles(onset - 0.5) - c) * core_period_ns;
+    else if (i == 0)
+      reset_aim_ns += (onset == 0 ? -8.0 : 8.0) * core_period_ns;
+
+    // The framer takes the line from the first word after the release. A frame start that meets the reset
+    // is lost, and none is counted that the source did not send.
+    rx_release_check(cleared, what);
+    starts = source_starts(counted, start + reset_write_ns * 1ns);
+    check_counter(COUNT_FRAMES_RX, frames_rx + (starts > 0 ? starts - 1 : 0), frames_rx + starts,
+                  $sformatf("%s: frames received over a receive reset", what));
+    wait_clean(1, 12, $sformatf("%s: after a receive reset", what));
+  end
+  low = 12;
+  high = -1;
+  foreach (sweep_onsets[w])
+    if (sweep_onsets[w] > 0) begin
+      if (w < low)
+        low = w;
+      high = w;
+    end
+  $display("%s: H1 onsets of the sweep from word %0d to %0d", what, low, high);
+  if (low > 1 || high < 10)
+    bench_fail($sformatf("%s: the sweep reached H1 words %0d to %0d, not the whole row", what, low, high));
+endtask
+
+// a receive reset on the issue of a read of slot b at offset 0 of an even lap
+task automatic rx_reset_on_read(input int b, input real cycles, input string what);
+  logic [31:0] slips, sticky, frames_rx, data;
+  realtime start, cleared, counted;
+  int position, starts;
+  spi_write(REG_STICKY, 32'h10);
+  read_counter(COUNT_SLIPS, slips);
+  counted = $realtime + 1.4us;
+  read_counter(COUNT_FRAMES_RX, frames_rx);
+  aim_underflow(b, cycles, start, position);
+  if (start < $realtime) begin
+    bench_fail($sformatf("%s: reset on a read of slot %0d missed its time", what, b));
+    return;
+  end
+  wait_until(start);
+  ctrl_write(ctrl_value | 32'(1) << CTRL_RX_RESET);
+  cleared = $realtime;
+  ctrl_write(ctrl_value & ~(32'(1) << CTRL_RX_RESET));
+  $display("%t %s: receive reset aimed at the issue of slot %0d in word %0d of its frame, a read at offset 0", $realtime, what,
+           b, position);
+  spi_read(REG_STICKY, sticky);
+  if (sticky[4])
+    bench_fail($sformatf("%s: receive reset on a read of slot %0d: STICKY %08h, slip_seen", what, b, sticky));
+  check_counter(COUNT_SLIPS, slips, slips, $sformatf("%s: receive reset on a read of slot %0d: store slips counted", what, b));
+  spi_read(REG_SLOT_TX + b, data);
+  if (data[18] || !data[16])
+    bench_fail($sformatf("%s: receive reset on a read of slot %0d: SLOT_TX[%0d] %08h", what, b, b, data));
+  rx_release_check(cleared, what);
+  starts = source_starts(counted, start + reset_write_ns * 1ns);
+  check_counter(COUNT_FRAMES_RX, frames_rx + (starts > 0 ? starts - 1 : 0), frames_rx + starts,
+                $sformatf("%s: frames received over a receive reset", what));
+  wait_clean(1, 12, $sformatf("%s: after a receive reset", what));
+endtask
+
+
+// Every lead moves its pointer in the same frames, up in frames 4n + 1 and down in frames 4n + 3, so that a
+// word lost in row 3 of those frames loses a movement.
+bit pointer_moves = 0;
+
+task automatic pointer_moves_run();
+  forever begin
+    int frame;
+    frame = source_frame;
+    wait (source_frame != frame);
+    if (pointer_moves && source_frame % 2 == 1)
+      for (int s = 0; s < source_slots; s++)
+        if (source_lead[s] == s)
+          source_command[s] = source_frame % 4 == 1 ? ACT_INC : ACT_DEC;
+  end
+endtask
+
+// a receive word reaches the interpreters this long after the source puts it on rx_data
+real reset_rx_latency_ns = 86.0;
+
+// the next source frame whose row starts at least ahead from now, one that moves its pointers if moving is set
+task automatic next_rx_frame(input realtime ahead, input bit moving, input int row, output int frame, output realtime start);
+  wait (source_start_frame[source_frame % 16] == source_frame);
+  frame = source_frame;
+  start = source_start_time[frame % 16];
+  while (start + ((row * 90) * 12) * rx_period_ns * 1ns < $realtime + ahead || (moving && frame % 2 != 1)) begin
+    start += 9720 * rx_period_ns * 1ns;
+    frame++;
+  end
+endtask
+
+// A transmit restart reaches the lanes about 4,145 ns after the write that clears the reset starts
+// (the 16-cycle hold, the synchronizers and the gate's enable register).
+real reset_tx_restart_ns = 4145.0;
+
+// one transmit reset at its minimum length whose restart meets the given receive word; checks the
+// transmit side at the release and the slots in the first cycles after it
+task automatic tx_reset_at(input int row, input int column, input int k, input int step, input string what);
+  realtime frame_start, target, start, set;
+  int frame, restarts;
+  next_rx_frame(20us, 1, row, frame, frame_start);
+  target = frame_start + ((row * 90 + column) * 12 + k) * rx_period_ns * 1ns + reset_rx_latency_ns * 1ns;
+  start = target - reset_tx_restart_ns * 1ns - spi_write_time;
+  wait_until(start);
+  restarts = monitor_restarts;
+  set = $realtime;
+  ctrl_write(ctrl_value | 32'(1) << CTRL_TX_RESET);
+  #(300ns);
+  fork
+    tx_zero_check(set + spi_write_time, what);
+  join_none
+  wait_until(set + spi_write_time);
+  ctrl_write(ctrl_value & ~(32'(1) << CTRL_TX_RESET));
+
+  // the slots in re-acquire with nothing held or pending, read from the first cycles after the release
+  #((step * 37 % 300) * 1ns);
+  spi_read_burst(REG_SLOT_TX, 8);
+  for (int b = 0; b < 8; b++)
+    if (spi_buffer[b][19:16] != 4'b0001)
+      bench_fail($sformatf("%s: SLOT_TX[%0d] %08h after a transmit reset", what, b, spi_buffer[b]));
+  tx_release_check(set, restarts, what);
+  $display("%t %s: transmit reset released on receive word row %0d column %0d k %0d of frame %0d", $realtime, what, row,
+           column, k, frame);
+  wait_clean(1, 8, $sformatf("%s: after a transmit reset", what));
+endtask
+
+// a receive reset that asserts on a receive word at rx_toh, a cycle earlier than at the interpreters
+task automatic rx_reset_at(input int row, input int column, input int k, input real cycles, input string what);
+  realtime frame_start, target, start, cleared, counted;
+  logic [31:0] frames_rx;
+  int frame, starts;
+  counted = $realtime + 1.4us;
+  read_counter(COUNT_FRAMES_RX, frames_rx);
+  next_rx_frame(20us, 0, row, frame, frame_start);
+  target = frame_start + ((row * 90 + column) * 12 + k) * rx_period_ns * 1ns + (reset_rx_latency_ns - core_period_ns) * 1ns;
+  start = target - reset_write_ns * 1ns + cycles * core_period_ns * 1ns;
+  wait_until(start);
+  ctrl_write(ctrl_value | 32'(1) << CTRL_RX_RESET);
+  cleared = $realtime;
+  ctrl_write(ctrl_value & ~(32'(1) << CTRL_RX_RESET));
+  spi_read_burst(REG_SLOT_RX, 4);
+  for (int b = 0; b < 4; b++)
+    if (spi_buffer[b][11:10] != 2'd2)
+      bench_fail($sformatf("%s: SLOT_RX[%0d] %08h, not in LOP after a receive reset", what, b, spi_buffer[b]));
+  $display("%t %s: receive reset on receive word row %0d column %0d k %0d of frame %0d, %0.1f cycles later", $realtime, what,
+           row, column, k, frame, cycles);
+  rx_release_check(cleared, what);
+  starts = source_starts(counted, start + reset_write_ns * 1ns);
+  check_counter(COUNT_FRAMES_RX, frames_rx + (starts > 0 ? starts - 1 : 0), frames_rx + starts,
+                $sformatf("%s: frames received over a receive reset", what));
+  wait_clean(1, 12, $sformatf("%s: after a receive reset", what));
+endtask
+
+// both paths reset by one write each way
+task automatic both_reset(input real cycles, input string what);
+  realtime h1_at, start, set;
+  int frame, restarts;
+  next_h1(20us, h1_at, frame);
+  start = h1_aim(h1_at, cycles);
+  wait_until(start);
+  restarts = monitor_restarts;
+  set = $realtime;
+  ctrl_write(ctrl_value | 32'hC);
+  fork
+    tx_zero_check($realtime, what);
+  join_none
+  ctrl_write(ctrl_value & ~32'hC);
+  spi_read_burst(REG_SLOT_TX, 4);
+  for (int b = 0; b < 4; b++)
+    if (spi_buffer[b][19:16] != 4'b0001)
+      bench_fail($sformatf("%s: SLOT_TX[%0d] %08h after both resets", what, b, spi_buffer[b]));
+  tx_release_check(set, restarts, what);
+  rx_release_check(set + spi_write_time, what);
+  wait_clean(1, 14, $sformatf("%s: after both resets", what));
+endtask
+
+// STS-48 without groups: transmit resets whose restart meets the received pointer bytes of row 3, receive
+// resets on the frame end and frame start at rx_toh, and both together
+task automatic run_reset_tx();
+  int base [48][3];
+  int sent [48];
+  logic [31:0] oof;
+  int frames;
+  bring_up(0, 16'h0000, 1, "reset_tx");
+  monitor_tolerant = 1;
+  monitor_pt_strict = 1;
+  monitor_pt_first = 0;
+  monitor_pt_zero_allowed = 0;
+  monitor_reset_rules = 1;
+  fork
+    pointer_moves_run();
+  join_none
+  wait (source_row == 5);
+  spi_write(REG_CMD, 32'h2);
+  wait_status(STATUS_CLEAR_BUSY, 0, 20us, "reset_tx: counter clear");
+  received_base(base);
+  frames = source_frame;
+  read_counter(COUNT_OOF, oof);
+  pointer_moves = 1;
+  wait_frames(2);
+
+  // transmit resets over the pointer bytes, H3 and the byte after it
+  for (int step = 0; step < 8; step++)
+    tx_reset_at(3, step * 5 % 48 / 12, step * 5 % 12, step, "reset_tx");
+
+  pointer_moves = 0;
+  wait_frames(2);
+  wait (source_row == 5);
+  slot_counters(base, sent, 1, 0, "reset_tx: transmit resets");
+  slot_rx_as_sent("reset_tx: transmit resets");
+  check_counter(COUNT_FRAMES_RX, source_frame - frames - 1, source_frame - frames + 1, "reset_tx: frames received");
+  line_counters_clean(oof, "reset_tx");
+  spi_expect(REG_STICKY, 32'h3F, 32'h00, "reset_tx: STICKY after transmit resets");
+
+  // receive resets on the frame end that the pass-through waits for, and on a frame start
+  for (int step = 0; step < 3; step++)
+    rx_reset_at(step < 2 ? 8 : 0, step < 2 ? 3 : 0, 0, step == 1 ? 1.0 : 0.0, "reset_tx");
+
+  // both paths together
+  for (int step = 0; step < 2; step++)
+    both_reset(step * 7.0 + 4.0, "reset_tx");
+  no_slips(0, "reset_tx");
+  slot_counters(base, sent, 1, 0, "reset_tx: receive resets and both together");
+  monitor_tolerant = 0;
+  wait_frames(1);
+endtask
+
+// A transmit restart after LOS: tx_data zero from the declaration, then the frame from A1. The first frames
+// carry no pass-through bank, since none was completed after the restart.
+task automatic los_restart(input realtime declared, input int restarts, input string what);
+  int nonzero;
+  #(2us);
+  nonzero = monitor_nonzero_words;
+  wait_status(STATUS_LOS, 0, 400us, $sformatf("%s: LOS clearing", what));
+  if (monitor_restarts == restarts && monitor_nonzero_words != nonzero)
+    bench_fail($sformatf("%s: %0d nonzero tx words during LOS", what, monitor_nonzero_words - nonzero));
+  wait_clean(1, 12, $sformatf("%s: after LOS", what));
+  if (monitor_restarts != restarts + 1)
+    bench_fail($sformatf("%s: %0d transmit restarts at A1 after LOS", what, monitor_restarts - restarts));
+endtask
+
+// An engine's command that is pending when LOS comes is dropped and never carried out. The program
+// decrements, asks again inside the spacing and stops, so the second decrement waits as the slot's pending
+// command; at the nominal clocks the fill stays near 18, which gives no decrement of the slot's own.
+task automatic los_with_pending(input int slot, input int cause, input string what);
+  logic [31:0] data, kept;
+  int decrements, restarts, frame;
+  realtime start;
+  spi_buffer[0] = sequence_word(OP_DEC, 0);
+  spi_buffer[1] = sequence_word(OP_DEC, 0);
+  spi_buffer[2] = sequence_word(OP_STOP, 0);
+  spi_write_burst(REG_SEQ_TABLE + 100, 3);
+  spi_write(REG_SLOT_CFG + slot, 32'h20 | (cause + 4));
+  ctrl_set(CTRL_INJECT, 1);
+  decrements = monitor_decrements[slot];
+  spi_write(REG_ENGINE_CFG + cause + 4, 32'h100 | 100);
+  start = $realtime;
+  while (monitor_decrements[slot] == decrements && $realtime < start + 500us)
+    #(1us);
+  frame = monitor_h1_frame;
+  wait (monitor_h1_frame == frame + 1);
+  spi_read(REG_SLOT_TX + slot, data);
+  if (!data[19])
+    bench_fail($sformatf("%s: SLOT_TX[%0d] %08h, no command pending before LOS", what, slot, data));
+  decrements = monitor_decrements[slot];
+  restarts = monitor_restarts;
+  kept = data;
+
+  // LOS from a line pause of 3 us, from zeros or from a stopped rx_clk
+  if (cause == 0) begin
+    fork
+      rx_clock_gaps(1, 3us);
+    join_none
+    wait_status(STATUS_LOS, 1, 10us, $sformatf("%s: LOS from a line pause", what));
+  end else if (cause == 1) begin
+    source_los = 1;
+    wait_status(STATUS_LOS, 1, 40us, $sformatf("%s: LOS from zeros", what));
+    source_los = 0;
+  end else begin
+    rx_clock_run = 0;
+    wait_status(STATUS_LOS, 1, 10us, $sformatf("%s: LOS from a stopped rx_clk", what));
+    #(3us);
+    rx_clock_run = 1;
+  end
+  monitor_expect_restart(0);
+  spi_read(REG_SLOT_TX + slot, data);
+  if (data[19] || !data[16] || data[15:0] != kept[15:0])
+    bench_fail($sformatf("%s: SLOT_TX[%0d] %08h during LOS, %08h before it", what, slot, data, kept));
+  los_restart($realtime, restarts, what);
+  wait_frames(4);
+  if (monitor_decrements[slot] != decrements)
+    bench_fail($sformatf("%s: slot %0d: %0d decrements after LOS, from a command pending before it", what, slot,
+                         monitor_decrements[slot] - decrements));
+  spi_write(REG_SLOT_CFG + slot, 32'h0);
+endtask
+
+// a receive reset alone while LOS is declared ends LOS, and the transmit clock restarts
+task automatic los_ended_by_reset(input string what);
+  int restarts;
+  logic [31:0] status;
+  source_los = 1;
+  wait_status(STATUS_LOS, 1, 40us, $sformatf("%s: LOS from zeros", what));
+  monitor_expect_restart(0);
+  restarts = monitor_restarts;
+  #($urandom_range(1, 20) * 1us);
+  reset_pulse(32'(1) << CTRL_RX_RESET);
+  spi_read(REG_STATUS, status);
+  if ((status & 32'h207) != 32'h004)
+    bench_fail($sformatf("%s: STATUS %08h after a receive reset during LOS", what, status));
+  #(10us);
+  if (monitor_restarts != restarts + 1)
+    bench_fail($sformatf("%s: no transmit restart at A1 after a receive reset ended LOS", what));
+  source_los = 0;
+  wait_clean(1, 14, $sformatf("%s: after a receive reset ended LOS", what));
+endtask
+
+// LOS from a line pause, from zeros and from a stopped rx_clk, each with a command pending, and a receive
+// reset that ends LOS; the transmit clock restarts after each
+task automatic run_reset_los();
+  int base [48];
+  int received [48][3];
+  logic [31:0] count;
+  bring_up(0, 16'h0300, 1, "reset_los");
+  monitor_tolerant = 1;
+  monitor_pt_strict = 1;
+  monitor_pt_first = 0;
+  monitor_pt_zero_allowed = 0;
+  monitor_reset_rules = 1;
+  spi_write(REG_CMD, 32'h2);
+  wait_status(STATUS_CLEAR_BUSY, 0, 20us, "reset_los: counter clear");
+  adjustments_base(base);
+  received_base(received);
+
+  for (int cause = 0; cause < 3; cause++)
+    los_with_pending(5 + cause, cause, cause == 0 ? "reset_los: line pause" : cause == 1 ? "reset_los: zeros" :
+                     "reset_los: stopped rx_clk");
+  los_ended_by_reset("reset_los");
+
+  slot_counters(received, base, 0, 1, "reset_los");
+  check_counter(COUNT_LOS, 4, 4, "reset_los: LOS declarations");
+  check_counter(COUNT_OOF, 4, 4, "reset_los: OOF declarations forced by LOS");
+  check_counter(COUNT_LOF, 0, 0, "reset_los: LOF declarations");
+  no_slips(0, "reset_los");
+  spi_expect(REG_STICKY, 32'h3F, 32'h05, "reset_los: STICKY after the losses of signal");
+  $display("reset_los: %0d transmit frames without a pass-through bank, %0d banks sent twice", monitor_pt_zero_frames,
+           monitor_pt_repeats);
+  monitor_tolerant = 0;
+  wait_frames(1);
+endtask
+
+// Receive resets swept over the H1 issue, from traffic with sequences on a third of the slots: STS-48 with
+// an STS-3c group on every lane on the even core cycles, and STS-12 with two groups on the odd ones. STS-12
+// adds transmit resets on the received pointer bytes and LOS on lane 0 with a command pending.
+task automatic run_reset_sweep(input bit sts12);
+  int base [48];
+  int received [48][3];
+  real cycles [$];
+  logic [31:0] oof;
+  string what;
+  int slots;
+  what = sts12 ? "reset_sts12" : "reset_rx";
+  slots = sts12 ? 12 : 48;
+  bring_up(sts12, sts12 ? 16'h0005 : 16'h8421, 1, what);
+  monitor_tolerant = 1;
+  monitor_pt_strict = 1;
+  monitor_pt_first = 0;
+  monitor_pt_zero_allowed = 0;
+  monitor_reset_rules = 1;
+  sequences_load();
+  for (int s = 0; s < slots; s++)
+    spi_buffer[s] = s % 3 == 0 ? 32'h22 : 32'h02;
+  spi_write_burst(REG_SLOT_CFG, slots);
+  ctrl_set(CTRL_INJECT, 1);
+  spi_write(REG_ENGINE_CFG + 2, 32'h100 | 12);
+  spi_write(REG_CMD, 32'h2);
+  wait_status(STATUS_CLEAR_BUSY, 0, 20us, $sformatf("%s: counter clear", what));
+  adjustments_base(base);
+  received_base(received);
+  read_counter(COUNT_OOF, oof);
+
+  if (sts12)
+    cycles = '{7.0, 5.0, 3.0, 1.0, -1.0, 9.0, 11.0, 13.0, 15.0};
+  else
+    cycles = '{8.0, 6.0, 4.0, 2.0, 0.0, -2.0, 10.0, 12.0, 14.0};
+  rx_reset_sweep(cycles, what);
+  for (int step = 0; step < (sts12 ? 0 : 3); step++)
+    rx_reset_on_read(1 + step, step - 2.0, what);
+
+  slot_counters(received, base, 1, 1, what);
+  no_slips(0, what);
+  line_counters_clean(oof, what);
+  spi_expect(REG_STICKY, 32'h3F, 32'h04, $sformatf("%s: STICKY after receive resets", what));
+  slot_rx_as_sent(what);
+
+  if (sts12) begin
+    fork
+      pointer_moves_run();
+    join_none
+    wait (source_row == 5);
+    received_base(received);
+    pointer_moves = 1;
+    for (int step = 0; step < 4; step++)
+      tx_reset_at(3, step, (step * 5 + 2) % 12, step + 1, what);
+    pointer_moves = 0;
+    wait_frames(2);
+    wait (source_row == 5);
+    slot_counters(received, base, 1, 0, $sformatf("%s: transmit resets", what));
+    slot_rx_as_sent($sformatf("%s: transmit resets", what));
+
+    los_with_pending(1, 1, $sformatf("%s: zeros", what));
+    check_counter(COUNT_LOS, 1, 1, $sformatf("%s: LOS declarations", what));
+    no_slips(0, what);
+  end
+  monitor_tolerant = 0;
+  wait_frames(1);
+endtask
