diff -ruN a/rtl/b3_check.v b/rtl/b3_check.v
--- a/rtl/b3_check.v
+++ b/rtl/b3_check.v
@@ -1,6 +1,7 @@
 module b3_check (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        restart,
     input  wire [95:0] counter_base,
     input  wire [11:0] slot_norm,
 
@@ -66,7 +67,7 @@
                     count_q[slot * 7 +: 7]    <= 7'd0;
                     parity_ok_q[slot]         <= 1'b0;
                     previous_ok_q[slot]       <= 1'b0;
-                end else if (!slot_norm[slot]) begin
+                end else if (!slot_norm[slot] | restart) begin
                     count_q[slot * 7 +: 7]    <= 7'd0;
                     parity_ok_q[slot]         <= 1'b0;
                     previous_ok_q[slot]       <= 1'b0;
diff -ruN a/rtl/lane.v b/rtl/lane.v
--- a/rtl/lane.v
+++ b/rtl/lane.v
@@ -18,6 +18,7 @@
     input  wire                     rx_reacquire,
     input  wire                     tx_reacquire,
     input  wire                     lane_restart,
+    input  wire                     rx_restart,
 
     input  wire                     rx_valid,
     input  wire [31:0]              rx_data,
@@ -113,7 +114,7 @@
     ptr_interp u_interp (
         .clk           (clk_rx),
         .rst_n         (rst_rx_n),
-        .restart       (lane_restart),
+        .restart       (rx_restart),
         .sts12         (sts12),
         .group_on      (group_on),
         .counter_base  (counter_base),
@@ -144,6 +145,7 @@
     b3_check u_b3 (
         .clk         (clk_rx),
         .rst_n       (rst_rx_n),
+        .restart     (rx_restart),
         .counter_base(counter_base),
         .slot_norm   (slot_norm),
         .s5_valid    (s5_valid),
diff -ruN a/rtl/pji_core.v b/rtl/pji_core.v
--- a/rtl/pji_core.v
+++ b/rtl/pji_core.v
@@ -584,6 +584,7 @@
         .rx_reacquire   (rx_reacquire),
         .tx_reacquire   (tx_reacquire),
         .lane_restart   (lane_restart[0]),
+        .rx_restart     (rx_lane_restart[0]),
         .rx_valid       (rx_valid),
         .rx_data        (rx_word),
         .rx_row         (rx_row),
@@ -643,6 +644,7 @@
         .rx_reacquire   (rx_reacquire),
         .tx_reacquire   (tx_reacquire),
         .lane_restart   (lane_restart[1]),
+        .rx_restart     (rx_lane_restart[1]),
         .rx_valid       (rx_valid),
         .rx_data        (rx_word),
         .rx_row         (rx_row),
@@ -702,6 +704,7 @@
         .rx_reacquire   (rx_reacquire),
         .tx_reacquire   (tx_reacquire),
         .lane_restart   (lane_restart[2]),
+        .rx_restart     (rx_lane_restart[2]),
         .rx_valid       (rx_valid),
         .rx_data        (rx_word),
         .rx_row         (rx_row),
@@ -761,6 +764,7 @@
         .rx_reacquire   (rx_reacquire),
         .tx_reacquire   (tx_reacquire),
         .lane_restart   (lane_restart[3]),
+        .rx_restart     (rx_lane_restart[3]),
         .rx_valid       (rx_valid),
         .rx_data        (rx_word),
         .rx_row         (rx_row),
diff -ruN a/rtl/ptr_gen.v b/rtl/ptr_gen.v
--- a/rtl/ptr_gen.v
+++ b/rtl/ptr_gen.v
@@ -173,8 +173,16 @@
     reg [1:0] pend_op;
     reg [7:0] pend_delta;
 
+    // A slot whose write side discards is taken as waiting, since its write pointer may already be back
+    // at offset 0 while the re-acquire request is still on its way from the receive reset.
+    // Slot numbers above 11 never occur; they load REQ so that the select is defined for every input.
+    wire       issue_defined = issue_lead < 4'd12;
+    wire [1:0] issue_phase   = phase_q[issue_lead * 2 +: 2];
+    wire       issue_running = (issue_phase == START) | (issue_phase == RUN);
+    wire       issue_discard = rx_discard[issue_lead] & issue_running;
+
     always @(posedge clk) begin
-        phase      <= phase_q[issue_lead * 2 +: 2];
+        phase      <= ~issue_defined ? REQ : issue_discard ? WAIT : issue_phase;
         adj        <= adj_q[issue_lead * 2 +: 2];
         ptr        <= ptr_q[issue_lead * 10 +: 10];
         delta      <= delta_q[issue_lead * 7 +: 7];
@@ -229,6 +237,7 @@
     end
 
     wire       running_phase = (phase == RUN) | (phase == START);
+    wire       s1_live       = s1_valid & ~restart;
 
     // read decision for the slot's next issue
     wire       gap_up   = (adj == ADJ_NDF) & ~delta[6] & (delta != 7'd0);
@@ -334,7 +343,13 @@
         end
     end
 
-    wire decide  = s1_valid & is_h1 & ~is_member;
+    // a decision whose slot leaves RUN at the next edge goes out as path AIS, so it is neither taken nor counted
+    wire [11:0] drop;
+    wire        lead_defined = lead < 4'd12;
+    wire        lead_drop    = lead_defined & drop[lead];
+    wire        lead_discard = lead_defined & rx_discard[lead];
+
+    wire decide  = s1_live & is_h1 & ~is_member & ~lead_drop;
 
     // the decision is written into the slot one cycle later, to keep its depth away from
     // the per-slot loads. The H1 byte takes it from these registers.
@@ -370,11 +385,10 @@
         d_target     <= target[9:0];
         d_delta      <= cmd_delta[6:0];
     end
-    wire justify = s1_valid & is_h3 & ~is_member & (phase == RUN) & ((adj == ADJ_INC) | (adj == ADJ_DEC));
-    wire start   = s1_valid & ~is_member & (phase == WAIT) & s1_read;
-    wire short   = s1_valid & s1_empty & running_phase;
-
-    wire [11:0] drop;
+    wire justify    = s1_live & is_h3 & ~is_member & (phase == RUN) & ((adj == ADJ_INC) | (adj == ADJ_DEC));
+    wire start      = s1_live & ~is_member & (phase == WAIT) & s1_read & ~lead_discard;
+    wire short      = s1_valid & s1_empty & running_phase;
+    wire short_live = short & ~restart;
 
     // stage 2 pipeline
     reg       t2_valid;
@@ -446,7 +460,7 @@
             wire d_here = d_valid & (d_k == K);
             wire [1:0] own_phase = phase_q[slot * 2 +: 2];
             wire request = tx_reacquire | rx_reacquire | restart | realign[slot];
-            wire lost = short & (lead == K);
+            wire lost = short_live & (lead == K);
             wire discard_drop = rx_discard[slot] & (own_phase != WAIT);
 
             assign realign[slot] = mode_change | (group_in[slot % 4] != group_q[slot % 4]);
@@ -553,7 +567,7 @@
             always @(posedge slot_clk or negedge rst_n) begin
                 if (!rst_n) begin
                     slot_fill <= 6'd0;
-                end else if (s1_valid & is_h1 & c1_here) begin
+                end else if (s1_live & is_h1 & c1_here & running_phase) begin
                     slot_fill <= s1_fill;
                 end
             end
@@ -678,10 +692,10 @@
             held_event <= 1'b0;
             underflow  <= 1'b0;
         end else begin
-            ev_valid   <= (decide & h1_act) | short;
+            ev_valid   <= (decide & h1_act) | short_live;
             ev_index   <= short ? UNDERFLOW_INDEX : counter_base[s1_k * 8 +: 8] + 8'd4;
             held_event <= d_valid & d_held;
-            underflow  <= short;
+            underflow  <= short_live;
         end
     end
 
diff -ruN a/rtl/tx_toh.v b/rtl/tx_toh.v
--- a/rtl/tx_toh.v
+++ b/rtl/tx_toh.v
@@ -650,6 +650,7 @@
                 pt_write_clean <= 1'b0;
             end else if (restart) begin
                 pt_write_clean <= 1'b0;
+                pt_done_valid  <= 1'b0;
             end else if (pt_we && (pt_index == 5'd0)) begin
                 pt_write_clean <= 1'b1;
             end
