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
@@ -392,8 +406,8 @@
     wire [1:0] t2_adj     = adj_q[t2_lead * 2 +: 2];
     wire [9:0] t2_ptr     = ptr_q[t2_lead * 10 +: 10];
     wire [6:0] t2_b3      = b3_count_q[t2_k * 7 +: 7];
-    wire       t2_j1      = t2_valid & t2_read & t2_payload & ~t2_member & s2_data[9] & s2_data[8];
-    wire       t2_move    = t2_j1 & (t2_phase == RUN) & (t2_pos != t2_ptr);
+    wire       t2_j1      = t2_valid & t2_read & (t2_payload | t2_h3) & ~t2_member & s2_data[9] & s2_data[8];
+    wire       t2_move    = t2_j1 & (t2_phase == RUN) & (t2_pos != t2_ptr) & ~t2_h3;
     wire       t2_b3_byte = t2_valid & t2_read & ~t2_member & ~t2_j1 & (t2_b3 == 7'd87);
 
     // each B3 covers the one sent before it, so the mask accumulates in a per-slot offset.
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
@@ -646,7 +660,7 @@
         end else if (t2_h2) begin
             out_byte = path_ais ? 8'hFF : t2_member ? 8'hFF : t2_ptr[7:0] ^ h2_flip;
         end else if (t2_h3) begin
-            out_byte = path_ais ? 8'hFF : t2_read ? data : 8'h00;
+            out_byte = path_ais ? 8'hFF : t2_read ? data ^ b3_flip : 8'h00;
         end else if (t2_payload) begin
             out_byte = path_ais ? 8'hFF : t2_read ? data ^ b3_flip : 8'h00;
         end else begin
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
 
diff -ruN a/rtl/ptr_interp.v b/rtl/ptr_interp.v
--- a/rtl/ptr_interp.v
+++ b/rtl/ptr_interp.v
@@ -37,9 +37,6 @@
     localparam ADJ_INC  = 2'd1;
     localparam ADJ_DEC  = 2'd2;
 
-    localparam [9:0] I_BITS = 10'b1010101010;
-    localparam [9:0] D_BITS = 10'b0101010101;
-
     function [9:0] row_base;
         input [3:0] row;
         begin
@@ -96,6 +93,7 @@
     reg [119:0] cand_ptr_q;
     reg [23:0]  adj_q;
     reg [23:0]  concat_q;
+    reg [23:0]  adj_wait_q;
 
     reg [3:0]   group_in;
     reg         sts12_in;
@@ -158,6 +156,7 @@
     wire [35:0] concat_all = {concat_q, 12'd0};
     wire [2:0] concat    = concat_all[rx_k * 3 +: 3];
     wire [1:0] lead_adj  = adj_q[lead * 2 +: 2];
+    wire [1:0] adj_wait  = adj_wait_q[rx_k * 2 +: 2];
 
     // pointer classification
     wire [9:0] value       = {h1[1:0], rx_byte};
@@ -168,8 +167,9 @@
     wire [9:0] diff        = value ^ ptr;
     wire [2:0] i_count     = count5({diff[9], diff[7], diff[5], diff[3], diff[1]});
     wire [2:0] d_count     = count5({diff[8], diff[6], diff[4], diff[2], diff[0]});
-    wire       inc_ind     = ndf_normal & (i_count >= 3'd3) & ((diff & D_BITS) == 10'd0);
-    wire       dec_ind     = ndf_normal & (d_count >= 3'd3) & ((diff & I_BITS) == 10'd0);
+    wire       adj_free    = adj_wait == 2'd0;
+    wire       inc_ind     = ndf_normal & adj_free & (i_count >= 3'd3) & (d_count < 3'd3);
+    wire       dec_ind     = ndf_normal & adj_free & (d_count >= 3'd3) & (i_count < 3'd3);
     wire       ndf_ind     = ndf_enabled & in_range;
     wire       pointer_ind = ndf_normal & in_range;
     wire       norm_ind    = pointer_ind & (value == ptr);
@@ -199,6 +199,7 @@
     reg [2:0] p_invalid;
     reg [1:0] p_ais;
     reg [1:0] p_cand_count;
+    reg [1:0] p_adj_wait;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -223,6 +224,7 @@
         p_invalid     <= invalid;
         p_ais         <= ais;
         p_cand_count  <= cand_count;
+        p_adj_wait    <= adj_wait;
     end
 
     wire       cand_accept = p_cand_match & (p_cand_count == 2'd2);
@@ -335,6 +337,9 @@
         endcase
     end
 
+    // frames left in which no increment or decrement is taken, counted at every pointer of the lead
+    wire [1:0] next_adj_wait = (event_code != 2'd0) ? 2'd3 : p_adj_wait - {1'b0, p_adj_wait != 2'd0};
+
     wire interp_update = p_update;
 
     // per-slot registers
@@ -361,6 +366,7 @@
                     cand_count_q[slot * 2 +: 2]  <= 2'd0;
                     cand_ptr_q[slot * 10 +: 10]  <= 10'd0;
                     adj_q[slot * 2 +: 2]         <= ADJ_NONE;
+                    adj_wait_q[slot * 2 +: 2]    <= 2'd0;
                 end else if (realign[slot]) begin
                     state_q[slot * 2 +: 2]       <= LOP;
                     invalid_q[slot * 3 +: 3]     <= 3'd0;
@@ -375,6 +381,7 @@
                     cand_count_q[slot * 2 +: 2]  <= next_cand_count;
                     cand_ptr_q[slot * 10 +: 10]  <= next_cand_ptr;
                     adj_q[slot * 2 +: 2]         <= next_adj;
+                    adj_wait_q[slot * 2 +: 2]    <= next_adj_wait;
                 end else if (force_lop & (lead == K)) begin
                     state_q[slot * 2 +: 2]       <= LOP;
                     invalid_q[slot * 3 +: 3]     <= 3'd0;
@@ -409,9 +416,9 @@
         end
     end
 
-    // payload bytes and J1
+    // payload bytes and J1; a decrement from pointer 0 carries the J1 in H3
     wire spe = payload ? ~(is_pos0 & (lead_adj == ADJ_INC)) : (is_h3 & (lead_adj == ADJ_DEC));
-    wire j1  = payload & ~is_member & (state == NORM) & (pos == ptr) & spe;
+    wire j1  = (payload ? (pos == ptr) : (ptr == 10'd782)) & ~is_member & (state == NORM) & spe;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/reg_bank.v b/rtl/reg_bank.v
--- a/rtl/reg_bank.v
+++ b/rtl/reg_bank.v
@@ -358,7 +358,7 @@
                             end else if (cap_ack) begin
                                 bus_rdata <= cap_rdata;
                             end else if (seq_ack) begin
-                                bus_rdata <= seq_rdata;
+                                bus_rdata <= {seq_rdata[31:29], 1'b0, seq_rdata[27:0]};
                             end else begin
                                 bus_rdata <= cnt_rdata;
                             end
diff -ruN a/rtl/seq_engine.v b/rtl/seq_engine.v
--- a/rtl/seq_engine.v
+++ b/rtl/seq_engine.v
@@ -16,9 +16,12 @@
     wire        stopped     = state[29];
     wire [11:0] frames_left = state[28:17];
 
+    // a pending restart reads as the state that its first fetch starts from
+    wire        shown_stopped = stopped & ~restart;
+
     assign need_fetch = run & (restart | (~stopped & (frames_left == 12'd0)));
     assign fetch_addr = restart ? start : pc;
-    assign status     = {frames_left, stopped, run & ~stopped, pc};
+    assign status     = {frames_left & {12{~restart}}, shown_stopped, run & ~shown_stopped, fetch_addr};
 
     // the engine clock runs only in the cycle of this engine's update
     always @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/seq_step.v b/rtl/seq_step.v
--- a/rtl/seq_step.v
+++ b/rtl/seq_step.v
@@ -51,6 +51,14 @@
 
         if (!run) begin
             next_running = 1'b0;
+            // a restart that passes with run cleared leaves the engine at start, stopped by run alone
+            if (restart) begin
+                next_pc          = start;
+                next_loop_active = 1'b0;
+                next_loop_count  = 8'd0;
+                next_frames      = 12'd0;
+                next_stopped     = 1'b0;
+            end
         end else if (fetched) begin
             next_running = 1'b1;
             next_stopped = 1'b0;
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
