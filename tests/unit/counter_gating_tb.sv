`timescale 1ns/1ps
module counter_gating_tb;

  localparam int CYCLES_DEFAULT = 400000;
  localparam int MIN_CLOSED = 2000;
  localparam int MIN_WAKES = 20;
  localparam int SLIP_INDEX = 247;

  logic clk = 0;
  logic rst_n = 0;
  logic test_en = 0;
  logic clk_cnt_en = 0;
  logic run_cnt = 0;
  wire clk_cnt;

  logic sts12 = 0;
  logic counter_enable = 0;
  logic counter_clear = 0;
  logic line_valid = 0;
  logic [7:0] line_index = 0;
  logic [8:0] line_amount = 0;
  logic frame_valid = 0;
  logic [7:0] frame_index = 0;
  logic [3:0] lane_rx_valid = 0;
  logic [31:0] lane_rx_index = 0;
  logic [35:0] lane_rx_amount = 0;
  logic [3:0] lane_tx_valid = 0;
  logic [31:0] lane_tx_index = 0;
  logic [35:0] lane_tx_amount = 0;
  logic cnt_req = 0;
  logic [7:0] cnt_addr = 0;

  logic bist_en = 0;
  logic bist_a_men = 0;
  logic bist_a_wen = 0;
  logic bist_a_ren = 0;
  logic [7:0] bist_a_addr = 0;
  logic [31:0] bist_a_din = 0;
  logic bist_b_men = 0;
  logic bist_b_wen = 0;
  logic bist_b_ren = 0;
  logic [7:0] bist_b_addr = 0;
  logic [31:0] bist_b_din = 0;

  wire gated_clear_busy, gated_busy, gated_lost, gated_cnt_ack;
  wire [31:0] gated_cnt_rdata, gated_a_dout, gated_b_dout;
  wire reference_clear_busy, reference_busy, reference_lost, reference_cnt_ack;
  wire [31:0] reference_cnt_rdata, reference_a_dout, reference_b_dout;

  always #(4.3475ns) clk = !clk;

  // clk_cnt as the root gate makes it: open while the counters are busy, else as the traffic allows
  clock_gate u_cg_cnt (.clk(clk), .en(clk_cnt_en | !rst_n), .test_en(1'b0), .gclk(clk_cnt));

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      clk_cnt_en <= 1'b0;
    else
      clk_cnt_en <= reference_busy | run_cnt;

  counters u_gated (
    .*,
    .clear_busy (gated_clear_busy),
    .busy       (gated_busy),
    .lost       (gated_lost),
    .cnt_ack    (gated_cnt_ack),
    .cnt_rdata  (gated_cnt_rdata),
    .bist_a_dout(gated_a_dout),
    .bist_b_dout(gated_b_dout)
  );

  counters u_reference (
    .*,
    .clear_busy (reference_clear_busy),
    .busy       (reference_busy),
    .lost       (reference_lost),
    .cnt_ack    (reference_cnt_ack),
    .cnt_rdata  (reference_cnt_rdata),
    .bist_a_dout(reference_a_dout),
    .bist_b_dout(reference_b_dout)
  );

  // the reference runs its lanes on clk_cnt itself
  for (genvar lane = 0; lane < 4; lane++) begin : g_open
    initial force u_reference.g_lane[lane].u_cg_events.en = 1'b1;
  end

  // state of each lane's registers and the lane's gate
  localparam int STATE_BITS = 60 + 5 + 5 + 1 + 3 + 4 + 3 + 8 + 2 + 4 + 3 + 5 + 48;

  wire [STATE_BITS-1:0] gated_state [4];
  wire [STATE_BITS-1:0] reference_state [4];
  wire [3:0] gate_open;

  for (genvar lane = 0; lane < 4; lane++) begin : g_state
    assign gated_state[lane] = {
      u_gated.g_lane[lane].u_events.pending, u_gated.g_lane[lane].u_events.slip_rx,
      u_gated.g_lane[lane].u_events.slip_tx, u_gated.g_lane[lane].u_events.lost,
      u_gated.g_lane[lane].u_events.cand_valid, u_gated.g_lane[lane].u_events.cand_slip_rx,
      u_gated.g_lane[lane].u_events.cand_slip_tx, u_gated.g_lane[lane].u_events.cand_k,
      u_gated.g_lane[lane].u_events.cand_c, u_gated.g_lane[lane].u_events.cand_index,
      u_gated.g_lane[lane].u_events.offer_slip_rx, u_gated.g_lane[lane].u_events.offer_slip_tx,
      u_gated.g_lane[lane].u_events.offer_k, u_gated.g_lane[lane].u_events.offer_c,
      u_gated.g_lane[lane].u_events.offer_slip,
      u_gated.g_lane[lane].u_events.b3_amount[11], u_gated.g_lane[lane].u_events.b3_amount[10],
      u_gated.g_lane[lane].u_events.b3_amount[9], u_gated.g_lane[lane].u_events.b3_amount[8],
      u_gated.g_lane[lane].u_events.b3_amount[7], u_gated.g_lane[lane].u_events.b3_amount[6],
      u_gated.g_lane[lane].u_events.b3_amount[5], u_gated.g_lane[lane].u_events.b3_amount[4],
      u_gated.g_lane[lane].u_events.b3_amount[3], u_gated.g_lane[lane].u_events.b3_amount[2],
      u_gated.g_lane[lane].u_events.b3_amount[1], u_gated.g_lane[lane].u_events.b3_amount[0]};
    assign reference_state[lane] = {
      u_reference.g_lane[lane].u_events.pending, u_reference.g_lane[lane].u_events.slip_rx,
      u_reference.g_lane[lane].u_events.slip_tx, u_reference.g_lane[lane].u_events.lost,
      u_reference.g_lane[lane].u_events.cand_valid, u_reference.g_lane[lane].u_events.cand_slip_rx,
      u_reference.g_lane[lane].u_events.cand_slip_tx, u_reference.g_lane[lane].u_events.cand_k,
      u_reference.g_lane[lane].u_events.cand_c, u_reference.g_lane[lane].u_events.cand_index,
      u_reference.g_lane[lane].u_events.offer_slip_rx, u_reference.g_lane[lane].u_events.offer_slip_tx,
      u_reference.g_lane[lane].u_events.offer_k, u_reference.g_lane[lane].u_events.offer_c,
      u_reference.g_lane[lane].u_events.offer_slip,
      u_reference.g_lane[lane].u_events.b3_amount[11], u_reference.g_lane[lane].u_events.b3_amount[10],
      u_reference.g_lane[lane].u_events.b3_amount[9], u_reference.g_lane[lane].u_events.b3_amount[8],
      u_reference.g_lane[lane].u_events.b3_amount[7], u_reference.g_lane[lane].u_events.b3_amount[6],
      u_reference.g_lane[lane].u_events.b3_amount[5], u_reference.g_lane[lane].u_events.b3_amount[4],
      u_reference.g_lane[lane].u_events.b3_amount[3], u_reference.g_lane[lane].u_events.b3_amount[2],
      u_reference.g_lane[lane].u_events.b3_amount[1], u_reference.g_lane[lane].u_events.b3_amount[0]};
    assign gate_open[lane] = u_gated.g_lane[lane].u_cg_events.en;
  end

  // the updater and port A of the store
  wire [48:0] gated_updater = {u_gated.state, u_gated.lane_take, u_gated.a_men, u_gated.a_write,
                               u_gated.a_addr, u_gated.a_din};
  wire [48:0] reference_updater = {u_reference.state, u_reference.lane_take, u_reference.a_men,
                                   u_reference.a_write, u_reference.a_addr, u_reference.a_din};

  wire [99:0] gated_outputs = {gated_clear_busy, gated_busy, gated_lost, gated_cnt_ack, gated_cnt_rdata,
                               gated_a_dout, gated_b_dout};
  wire [99:0] reference_outputs = {reference_clear_busy, reference_busy, reference_lost, reference_cnt_ack,
                                   reference_cnt_rdata, reference_a_dout, reference_b_dout};

  // gate use, sampled at each clk_cnt edge before the registers move
  int closed_edges [4];
  int wakes [4];
  bit was_closed [4];
  int updates = 0;
  bit exercised = 1;

  always @(posedge clk_cnt)
    if (rst_n && sts12)
      for (int lane = 0; lane < 4; lane++) begin
        if (gate_open[lane] === 1'b0) begin
          closed_edges[lane]++;
          was_closed[lane] = 1;
        end else if (was_closed[lane]) begin
          wakes[lane]++;
          was_closed[lane] = 0;
        end
      end

  always @(posedge clk_cnt)
    if (u_reference.state == 3'd4)
      updates++;

  int mismatches = 0;

  task automatic compare(input int cycle, input string name, input logic [255:0] gated,
                         input logic [255:0] reference);
    if (gated !== reference) begin
      mismatches++;
      if (mismatches <= 10)
        $display("mismatch at cycle %0d: %s gated %h, reference %h", cycle, name, gated, reference);
    end
  endtask

  // traffic, in phases with their own mode and event rates
  int rx_rate [4];
  int tx_rate [4];
  int line_rate;
  int req_wait;

  function automatic int pick_rate();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 4)
      return 0;
    if (choice < 6)
      return 2;
    if (choice < 8)
      return 20;
    return 150;
  endfunction

  // an index of this lane's own counters in the current mode, a slip, or any other index
  function automatic logic [7:0] event_index(input int lane, input bit transmit);
    int choice, slot, counter;
    choice = $urandom_range(0, 99);
    slot = $urandom_range(0, 11);
    counter = transmit ? 4 : $urandom_range(0, 3);
    if (choice < 65)
      return sts12 ? 8'(5 * slot + counter) : 8'(5 * (4 * slot + lane) + counter);
    if (choice < 80)
      return 8'(SLIP_INDEX);
    return 8'($urandom_range(0, 255));
  endfunction

  function automatic logic [8:0] event_amount();
    return $urandom_range(0, 9) < 8 ? 9'($urandom_range(1, 9)) : 9'($urandom_range(0, 511));
  endfunction

  function automatic bit chance(input int per_mille);
    return $urandom_range(0, 999) < per_mille;
  endfunction

  initial begin
    int cycles, phase_left, phases, sts12_phases;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = CYCLES_DEFAULT;
    for (int lane = 0; lane < 4; lane++) begin
      closed_edges[lane] = 0;
      wakes[lane] = 0;
      was_closed[lane] = 0;
      rx_rate[lane] = 0;
      tx_rate[lane] = 0;
    end
    phase_left = 0;
    phases = 0;
    sts12_phases = 0;
    req_wait = 0;

    // STS-48 out of reset, as CTRL.sts12 resets
    repeat (10) @(negedge clk);
    rst_n = 1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      compare(cycle, "outputs", 256'(gated_outputs), 256'(reference_outputs));
      compare(cycle, "updater", 256'(gated_updater), 256'(reference_updater));
      for (int lane = 0; lane < 4; lane++)
        compare(cycle, $sformatf("lane %0d registers", lane), 256'(gated_state[lane]), 256'(reference_state[lane]));

      if (phase_left == 0) begin
        phase_left = $urandom_range(200, 4000);
        phases++;
        if (phases > 1)
          sts12 = chance(600);
        sts12_phases += sts12;
        counter_enable = chance(900);
        run_cnt = chance(700);
        for (int lane = 0; lane < 4; lane++) begin
          rx_rate[lane] = pick_rate();
          tx_rate[lane] = pick_rate();
        end
        line_rate = pick_rate();
      end
      phase_left--;

      counter_clear = chance(1) && $urandom_range(0, 3) == 0;

      line_valid = chance(line_rate);
      line_index = $urandom_range(0, 3) != 0 ? 8'($urandom_range(240, 247)) : 8'($urandom_range(0, 255));
      line_amount = event_amount();
      frame_valid = chance(line_rate);
      frame_index = 8'($urandom_range(240, 247));

      for (int lane = 0; lane < 4; lane++) begin
        lane_rx_valid[lane] = chance(rx_rate[lane]);
        lane_rx_index[8 * lane +: 8] = event_index(lane, 0);
        lane_rx_amount[9 * lane +: 9] = event_amount();
        lane_tx_valid[lane] = chance(tx_rate[lane]);
        lane_tx_index[8 * lane +: 8] = event_index(lane, 1);
        lane_tx_amount[9 * lane +: 9] = event_amount();
      end

      // SPI reads, the request held until its acknowledge
      if (cnt_req) begin
        if (reference_cnt_ack)
          cnt_req = 0;
      end else if (req_wait > 0) begin
        req_wait--;
      end else if (chance(3)) begin
        cnt_req = 1;
        cnt_addr = 8'($urandom_range(0, 255));
        req_wait = 20;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: gate closed at %0d clk_cnt edges in STS-12, opened again %0d times", lane,
               closed_edges[lane], wakes[lane]);
      if (closed_edges[lane] < MIN_CLOSED || wakes[lane] < MIN_WAKES)
        exercised = 0;
    end
    $display("%0d cycles in %0d phases (%0d in STS-12), %0d counter updates, %0d mismatches", cycles, phases,
             sts12_phases, updates, mismatches);

    // the simulator's exit status follows $error, so a failure is raised as one
    if (!exercised)
      $display("the gates were closed or reopened too rarely, at least %0d and %0d", MIN_CLOSED, MIN_WAKES);
    if (mismatches > 0 || !exercised || updates == 0) begin
      $display("BENCH FAIL counter gating");
      $error("counter gating bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
