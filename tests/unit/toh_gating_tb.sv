`timescale 1ns/1ps
module toh_gating_tb;

  localparam int CYCLES_DEFAULT = 4000000;
  localparam int SEED_DEFAULT = 1;
  localparam int OPEN_PERCENT_LIMIT = 95;
  localparam int FRAME_CYCLES = 14375;
  localparam int OFFSET_PPM_LIMIT = 5000;

  // disturbances
  localparam int RX_RESET = 0;
  localparam int TX_RESET = 1;
  localparam int CHIP_RESET = 2;
  localparam int MODE_CHANGE = 3;
  localparam int LOS = 4;
  localparam int OOF = 5;
  localparam int CAPTURE_BIST = 6;
  localparam int REPLACE_BIST = 7;
  localparam int EVENT_KINDS = 8;

  logic clk = 0;

  always #(4.3475ns) clk = !clk;

  // resets: chip, receive path and transmit path
  logic core_rst_n = 0;
  logic rst_rx_n = 0;
  logic rst_tx_n = 0;
  logic test_en = 0;
  logic sts12 = 0;

  // root, upper and capture gates of the core, as the clock control makes them; open during the chip reset
  logic en_rx = 0;
  logic en_tx = 0;
  logic en_rx_upper = 0;
  logic en_tx_upper = 0;
  logic en_cap = 0;
  wire clk_rx, clk_rx_upper, clk_cap, clk_tx, clk_tx_upper;

  clock_gate u_cg_rx (.clk(clk), .en(en_rx | !core_rst_n), .test_en(1'b0), .gclk(clk_rx));
  clock_gate u_cg_rx_upper (.clk(clk_rx), .en(en_rx_upper | !core_rst_n), .test_en(1'b0), .gclk(clk_rx_upper));
  clock_gate u_cg_cap (.clk(clk), .en(en_cap | !core_rst_n), .test_en(1'b0), .gclk(clk_cap));
  clock_gate u_cg_tx (.clk(clk), .en(en_tx | !core_rst_n), .test_en(1'b0), .gclk(clk_tx));
  clock_gate u_cg_tx_upper (.clk(clk_tx), .en(en_tx_upper | !core_rst_n), .test_en(1'b0), .gclk(clk_tx_upper));

  // receive overhead inputs
  logic rx_restart = 0;
  logic fr_valid = 0;
  logic [31:0] fr_data = 0;
  logic fr_sof = 0;
  logic [7:0] fr_b1_calc = 0;
  logic fr_b1_calc_valid = 0;
  logic in_frame = 0;
  logic lof = 0;
  logic los = 0;
  logic capture_continuous = 0;
  logic capture_arm = 0;
  logic cap_req = 0;
  logic [8:0] cap_addr = 0;
  logic cap_bist_en = 0;
  logic cap_bist_men = 0;
  logic cap_bist_wen = 0;
  logic cap_bist_ren = 0;
  logic [8:0] cap_bist_addr = 0;
  logic [31:0] cap_bist_din = 0;

  // transmit overhead inputs
  logic tx_restart = 0;
  logic tx_valid = 0;
  logic [3:0] tx_row = 0;
  logic [6:0] tx_col = 0;
  logic [3:0] tx_k = 0;
  logic tx_sof = 0;
  logic [31:0] txl_byte = 0;
  logic [7:0] b1_mask = 0;
  logic [7:0] b2_mask = 0;
  logic [47:0] b2_slot_en = 0;
  logic [7:0] scr_b1 = 0;
  logic rep_req = 0;
  logic rep_we = 0;
  logic [8:0] rep_addr = 0;
  logic [31:0] rep_wdata = 0;
  logic rep_bist_en = 0;
  logic rep_bist_men = 0;
  logic rep_bist_wen = 0;
  logic rep_bist_ren = 0;
  logic [8:0] rep_bist_addr = 0;
  logic [31:0] rep_bist_din = 0;

  // receive copies
  typedef struct packed {
    logic rx_valid;
    logic [31:0] rx_data;
    logic [3:0] rx_row;
    logic [6:0] rx_col;
    logic [3:0] rx_k;
    logic rx_sof;
    logic pt_we;
    logic [4:0] pt_index;
    logic [7:0] pt_byte;
    logic pt_frame_end;
    logic ev_valid;
    logic [7:0] ev_index;
    logic [8:0] ev_amount;
    logic capture_busy;
    logic capture_done;
    logic cap_clock_en;
    logic cap_ack;
    logic [31:0] cap_rdata;
    logic [31:0] bist_dout;
  } rx_ports_t;

  rx_ports_t rx_gated, rx_reference;

  rx_toh u_rx_gated (
    .clk               (clk_rx),
    .clk_upper         (clk_rx_upper),
    .clk_cap           (clk_cap),
    .clk_aon           (clk),
    .test_en           (test_en),
    .rst_n             (rst_rx_n),
    .port_rst_n        (core_rst_n),
    .restart           (rx_restart),
    .sts12             (sts12),
    .fr_valid          (fr_valid),
    .fr_data           (fr_data),
    .fr_sof            (fr_sof),
    .fr_b1_calc        (fr_b1_calc),
    .fr_b1_calc_valid  (fr_b1_calc_valid),
    .in_frame          (in_frame),
    .lof               (lof),
    .los               (los),
    .rx_valid          (rx_gated.rx_valid),
    .rx_data           (rx_gated.rx_data),
    .rx_row            (rx_gated.rx_row),
    .rx_col            (rx_gated.rx_col),
    .rx_k              (rx_gated.rx_k),
    .rx_sof            (rx_gated.rx_sof),
    .pt_we             (rx_gated.pt_we),
    .pt_index          (rx_gated.pt_index),
    .pt_byte           (rx_gated.pt_byte),
    .pt_frame_end      (rx_gated.pt_frame_end),
    .ev_valid          (rx_gated.ev_valid),
    .ev_index          (rx_gated.ev_index),
    .ev_amount         (rx_gated.ev_amount),
    .capture_continuous(capture_continuous),
    .capture_arm       (capture_arm),
    .capture_busy      (rx_gated.capture_busy),
    .capture_done      (rx_gated.capture_done),
    .cap_clock_en      (rx_gated.cap_clock_en),
    .cap_req           (cap_req),
    .cap_addr          (cap_addr),
    .cap_ack           (rx_gated.cap_ack),
    .cap_rdata         (rx_gated.cap_rdata),
    .bist_en           (cap_bist_en),
    .bist_men          (cap_bist_men),
    .bist_wen          (cap_bist_wen),
    .bist_ren          (cap_bist_ren),
    .bist_addr         (cap_bist_addr),
    .bist_din          (cap_bist_din),
    .bist_dout         (rx_gated.bist_dout)
  );

  rx_toh u_rx_reference (
    .clk               (clk_rx),
    .clk_upper         (clk_rx_upper),
    .clk_cap           (clk_cap),
    .clk_aon           (clk),
    .test_en           (test_en),
    .rst_n             (rst_rx_n),
    .port_rst_n        (core_rst_n),
    .restart           (rx_restart),
    .sts12             (sts12),
    .fr_valid          (fr_valid),
    .fr_data           (fr_data),
    .fr_sof            (fr_sof),
    .fr_b1_calc        (fr_b1_calc),
    .fr_b1_calc_valid  (fr_b1_calc_valid),
    .in_frame          (in_frame),
    .lof               (lof),
    .los               (los),
    .rx_valid          (rx_reference.rx_valid),
    .rx_data           (rx_reference.rx_data),
    .rx_row            (rx_reference.rx_row),
    .rx_col            (rx_reference.rx_col),
    .rx_k              (rx_reference.rx_k),
    .rx_sof            (rx_reference.rx_sof),
    .pt_we             (rx_reference.pt_we),
    .pt_index          (rx_reference.pt_index),
    .pt_byte           (rx_reference.pt_byte),
    .pt_frame_end      (rx_reference.pt_frame_end),
    .ev_valid          (rx_reference.ev_valid),
    .ev_index          (rx_reference.ev_index),
    .ev_amount         (rx_reference.ev_amount),
    .capture_continuous(capture_continuous),
    .capture_arm       (capture_arm),
    .capture_busy      (rx_reference.capture_busy),
    .capture_done      (rx_reference.capture_done),
    .cap_clock_en      (rx_reference.cap_clock_en),
    .cap_req           (cap_req),
    .cap_addr          (cap_addr),
    .cap_ack           (rx_reference.cap_ack),
    .cap_rdata         (rx_reference.cap_rdata),
    .bist_en           (cap_bist_en),
    .bist_men          (cap_bist_men),
    .bist_wen          (cap_bist_wen),
    .bist_ren          (cap_bist_ren),
    .bist_addr         (cap_bist_addr),
    .bist_din          (cap_bist_din),
    .bist_dout         (rx_reference.bist_dout)
  );

  // transmit copies, both fed with the reference receive side's pass-through bytes
  typedef struct packed {
    logic rep_ack;
    logic [31:0] rep_rdata;
    logic [31:0] bist_dout;
    logic toh_ready;
    logic toh_valid;
    logic [31:0] toh_data;
    logic toh_sof;
    logic toh_clear;
    logic toh_pn_start;
  } tx_ports_t;

  tx_ports_t tx_gated, tx_reference;

  tx_toh u_tx_gated (
    .clk         (clk_tx),
    .clk_upper   (clk_tx_upper),
    .mem_clk     (clk),
    .rst_n       (rst_tx_n),
    .mem_rst_n   (core_rst_n),
    .test_en     (test_en),
    .restart     (tx_restart),
    .sts12       (sts12),
    .tx_valid    (tx_valid),
    .tx_row      (tx_row),
    .tx_col      (tx_col),
    .tx_k        (tx_k),
    .tx_sof      (tx_sof),
    .txl_byte    (txl_byte),
    .pt_we       (rx_reference.pt_we),
    .pt_index    (rx_reference.pt_index),
    .pt_byte     (rx_reference.pt_byte),
    .pt_frame_end(rx_reference.pt_frame_end),
    .b1_mask     (b1_mask),
    .b2_mask     (b2_mask),
    .b2_slot_en  (b2_slot_en),
    .scr_b1      (scr_b1),
    .rep_req     (rep_req),
    .rep_we      (rep_we),
    .rep_addr    (rep_addr),
    .rep_wdata   (rep_wdata),
    .rep_ack     (tx_gated.rep_ack),
    .rep_rdata   (tx_gated.rep_rdata),
    .bist_en     (rep_bist_en),
    .bist_men    (rep_bist_men),
    .bist_wen    (rep_bist_wen),
    .bist_ren    (rep_bist_ren),
    .bist_addr   (rep_bist_addr),
    .bist_din    (rep_bist_din),
    .bist_dout   (tx_gated.bist_dout),
    .toh_ready   (tx_gated.toh_ready),
    .toh_valid   (tx_gated.toh_valid),
    .toh_data    (tx_gated.toh_data),
    .toh_sof     (tx_gated.toh_sof),
    .toh_clear   (tx_gated.toh_clear),
    .toh_pn_start(tx_gated.toh_pn_start)
  );

  tx_toh u_tx_reference (
    .clk         (clk_tx),
    .clk_upper   (clk_tx_upper),
    .mem_clk     (clk),
    .rst_n       (rst_tx_n),
    .mem_rst_n   (core_rst_n),
    .test_en     (test_en),
    .restart     (tx_restart),
    .sts12       (sts12),
    .tx_valid    (tx_valid),
    .tx_row      (tx_row),
    .tx_col      (tx_col),
    .tx_k        (tx_k),
    .tx_sof      (tx_sof),
    .txl_byte    (txl_byte),
    .pt_we       (rx_reference.pt_we),
    .pt_index    (rx_reference.pt_index),
    .pt_byte     (rx_reference.pt_byte),
    .pt_frame_end(rx_reference.pt_frame_end),
    .b1_mask     (b1_mask),
    .b2_mask     (b2_mask),
    .b2_slot_en  (b2_slot_en),
    .scr_b1      (scr_b1),
    .rep_req     (rep_req),
    .rep_we      (rep_we),
    .rep_addr    (rep_addr),
    .rep_wdata   (rep_wdata),
    .rep_ack     (tx_reference.rep_ack),
    .rep_rdata   (tx_reference.rep_rdata),
    .bist_en     (rep_bist_en),
    .bist_men    (rep_bist_men),
    .bist_wen    (rep_bist_wen),
    .bist_ren    (rep_bist_ren),
    .bist_addr   (rep_bist_addr),
    .bist_din    (rep_bist_din),
    .bist_dout   (tx_reference.bist_dout),
    .toh_ready   (tx_reference.toh_ready),
    .toh_valid   (tx_reference.toh_valid),
    .toh_data    (tx_reference.toh_data),
    .toh_sof     (tx_reference.toh_sof),
    .toh_clear   (tx_reference.toh_clear),
    .toh_pn_start(tx_reference.toh_pn_start)
  );

  // B2 gates: held open in the reference, watched in the gated copy
  wire [3:0] gate_open;

  initial begin
    force u_rx_reference.u_cg_b2_last.en = 1'b1;
    force u_rx_reference.u_cg_b2_last_upper.en = 1'b1;
    force u_tx_reference.u_cg_b2_hold.en = 1'b1;
    force u_tx_reference.u_cg_b2_hold_upper.en = 1'b1;
  end

  assign gate_open = {u_tx_gated.u_cg_b2_hold_upper.en, u_tx_gated.u_cg_b2_hold.en,
                      u_rx_gated.u_cg_b2_last_upper.en, u_rx_gated.u_cg_b2_last.en};

  // gate use, sampled at each edge of the gate's own clock before the registers move
  longint closed [4];
  longint opened [4];

  task automatic count_gate(input int gate);
    if (gate_open[gate] === 1'b1)
      opened[gate]++;
    else
      closed[gate]++;
  endtask

  always @(posedge clk_rx)
    if (core_rst_n && rst_rx_n)
      count_gate(0);

  always @(posedge clk_rx_upper)
    if (core_rst_n && rst_rx_n)
      count_gate(1);

  always @(posedge clk_tx)
    if (core_rst_n && rst_tx_n)
      count_gate(2);

  always @(posedge clk_tx_upper)
    if (core_rst_n && rst_tx_n)
      count_gate(3);

  // comparison
  int mismatches = 0;

  task automatic compare(input int cycle, input string name, input logic [511:0] gated,
                         input logic [511:0] reference);
    if (gated !== reference) begin
      mismatches++;
      if (mismatches <= 10)
        $display("mismatch at cycle %0d: %s gated %0h, reference %0h", cycle, name, gated, reference);
    end
  endtask

`define CHECK_RX(path) compare(cycle, `"u_rx.path`", 512'(u_rx_gated.path), 512'(u_rx_reference.path))
`define CHECK_TX(path) compare(cycle, `"u_tx.path`", 512'(u_tx_gated.path), 512'(u_tx_reference.path))

  task automatic check_cycle(input int cycle);
    compare(cycle, "rx_toh ports", 512'(rx_gated), 512'(rx_reference));
    compare(cycle, "tx_toh ports", 512'(tx_gated), 512'(tx_reference));

    for (int slot = 0; slot < 12; slot++) begin
      compare(cycle, $sformatf("u_rx.b2_last_lower[%0d]", slot), 512'(u_rx_gated.b2_last_lower[slot]),
              512'(u_rx_reference.b2_last_lower[slot]));
      compare(cycle, $sformatf("u_rx.b2_last_upper[%0d]", slot), 512'(u_rx_gated.b2_last_upper[slot]),
              512'(u_rx_reference.b2_last_upper[slot]));
      compare(cycle, $sformatf("u_rx.b2_sum_lower[%0d]", slot), 512'(u_rx_gated.b2_sum_lower[slot]),
              512'(u_rx_reference.b2_sum_lower[slot]));
      compare(cycle, $sformatf("u_rx.b2_sum_upper[%0d]", slot), 512'(u_rx_gated.b2_sum_upper[slot]),
              512'(u_rx_reference.b2_sum_upper[slot]));
      compare(cycle, $sformatf("u_tx.b2_hold_lo[%0d]", slot), 512'(u_tx_gated.b2_hold_lo[slot]),
              512'(u_tx_reference.b2_hold_lo[slot]));
      compare(cycle, $sformatf("u_tx.b2_hold_hi[%0d]", slot), 512'(u_tx_gated.b2_hold_hi[slot]),
              512'(u_tx_reference.b2_hold_hi[slot]));
      compare(cycle, $sformatf("u_tx.b2_acc_lo[%0d]", slot), 512'(u_tx_gated.b2_acc_lo[slot]),
              512'(u_tx_reference.b2_acc_lo[slot]));
      compare(cycle, $sformatf("u_tx.b2_acc_hi[%0d]", slot), 512'(u_tx_gated.b2_acc_hi[slot]),
              512'(u_tx_reference.b2_acc_hi[slot]));
    end

    `CHECK_RX(b2_started);
    `CHECK_RX(b2_last_valid);
    `CHECK_RX(b2_diff);
    `CHECK_RX(b2_diff_valid);
    `CHECK_RX(b2_total);
    `CHECK_RX(b2_amount);
    `CHECK_RX(b2_toggle);
    `CHECK_RX(b1_amount);
    `CHECK_RX(b1_toggle);
    `CHECK_TX(b2_started);
    `CHECK_TX(b2_hold_valid);
    `CHECK_TX(b2_load);
    `CHECK_TX(b2_k);
    `CHECK_TX(replace_bits);
    `CHECK_TX(pt_tx_bank);
    `CHECK_TX(pt_tx_valid);
  endtask

  function automatic bit chance(input int per_mille);
    return $urandom_range(0, 999) < per_mille;
  endfunction

  // every draw is checked against its range, and a value outside it fails the run
  longint draws = 0;
  longint draws_outside = 0;

  function automatic int checked(input string name, input int value, input int low, input int high);
    draws++;
    assert (value >= low && value <= high)
    else begin
      draws_outside++;
      if (draws_outside <= 10)
        $error("%s out of range: %0d not in %0d to %0d", name, value, low, high);
    end
    return value;
  endfunction

  // $urandom_range takes unsigned bounds, so signed ones are drawn as an offset from the lower bound
  function automatic int pick(input int low, input int high);
    return checked("draw", low + int'($urandom_range(0, high - low)), low, high);
  endfunction

  // phase settings
  int b1_error_rate;
  int b2_error_rate;
  int mask_rate;
  int replace_rate;
  int capture_rate;
  int read_rate;
  int event_rate;
  longint rx_step;
  longint tx_step;
  longint rx_phase = 0;
  longint tx_phase = 0;

  function automatic longint rate(input int ppm);
    void'(checked("line offset", ppm, -OFFSET_PPM_LIMIT, OFFSET_PPM_LIMIT));
    return longint'(4294967296.0 * 77.76 / 115.0 * (1.0 + ppm * 1.0e-6));
  endfunction

  int phase_left = 0;
  int phases = 0;

  task automatic new_phase();
    phases++;
    phase_left = pick(2 * FRAME_CYCLES, 8 * FRAME_CYCLES);
    rx_step = rate(chance(700) ? pick(-300, 300) : pick(-OFFSET_PPM_LIMIT, OFFSET_PPM_LIMIT));
    tx_step = rate(0);
    b1_error_rate = chance(500) ? 0 : pick(100, 900);
    b2_error_rate = chance(400) ? 0 : pick(5, 300);
    mask_rate = pick(0, 30);
    replace_rate = pick(0, 30);
    capture_rate = pick(0, 10);
    read_rate = pick(0, 20);
    event_rate = pick(5, 20);
  endtask

  // receive line: frame position, B1 and B2 of the previous frame
  int line_row = 0;
  int line_col = 0;
  int line_k = 0;
  bit rx_synced = 0;
  logic [31:0] b2_sum [12];
  logic [31:0] b2_last [12];
  logic [7:0] b1_frame = 0;
  longint rx_frames = 0;

  task automatic step_receive();
    bit word;
    logic [31:0] data;

    rx_phase += rx_step;
    word = rx_phase >= 64'h1_0000_0000;
    if (word)
      rx_phase -= 64'h1_0000_0000;

    fr_valid = 0;
    fr_sof = 0;
    if (!word)
      return;

    if (line_row == 0 && line_col == 0 && line_k == 0) begin
      for (int slot = 0; slot < 12; slot++) begin
        b2_last[slot] = b2_sum[slot];
        b2_sum[slot] = 0;
      end
      fr_b1_calc = b1_frame;
      fr_b1_calc_valid = chance(950);
      b1_frame = 8'($urandom);
    end

    data = $urandom;
    if (line_row == 0 && line_col == 0)
      data = 32'hF6F6F6F6;
    else if (line_row == 0 && line_col == 1)
      data = 32'h28282828;
    else if (line_row == 1 && line_col == 0 && line_k == 0)
      data[7:0] = fr_b1_calc ^ (chance(b1_error_rate) ? 8'(pick(1, 255)) : 8'h00);
    else if (line_row == 4 && line_col == 0)
      data = b2_last[line_k] ^ (chance(b2_error_rate) ? 32'(1) << pick(0, sts12 ? 7 : 31) : 32'h0);
    if (!(line_row < 3 && line_col < 3))
      b2_sum[line_k] ^= data;

    // the framer passes words on only while its clock runs
    fr_valid = en_rx && rst_rx_n && core_rst_n;
    fr_sof = fr_valid && line_row == 0 && line_col == 0 && line_k == 0;
    rx_frames += fr_sof;
    fr_data = data;

    if (++line_k == 12) begin
      line_k = 0;
      if (++line_col == 90) begin
        line_col = 0;
        if (++line_row == 9)
          line_row = 0;
      end
    end
  endtask

  // transmit issue, restarting at A1 once the overhead unit is ready
  bit tx_started = 0;
  int tx_wait = 0;
  int tx_burst = 0;
  int tx_row_now = 0;
  int tx_col_now = 0;
  int tx_k_now = 0;
  longint tx_frames = 0;

  task automatic step_transmit();
    bit word;

    txl_byte = $urandom;
    tx_valid = 0;
    tx_sof = 0;
    if (!en_tx || !rst_tx_n || !core_rst_n) begin
      tx_started = 0;
      tx_wait = 2;
      return;
    end
    if (!tx_started) begin
      if (tx_wait > 0) begin
        tx_wait--;
        return;
      end
      if (!tx_reference.toh_ready)
        return;
      tx_started = 1;
      tx_row_now = 0;
      tx_col_now = 0;
      tx_k_now = 0;
      tx_burst = 14;
    end

    tx_phase += tx_step;
    word = tx_phase >= 64'h1_0000_0000;
    if (word)
      tx_phase -= 64'h1_0000_0000;
    if (tx_burst > 0) begin
      tx_burst--;
      word = 1;
    end
    if (!word)
      return;

    tx_valid = 1;
    tx_row = 4'(tx_row_now);
    tx_col = 7'(tx_col_now);
    tx_k = 4'(tx_k_now);
    tx_sof = tx_row_now == 0 && tx_col_now == 0 && tx_k_now == 0;
    if (tx_sof) begin
      tx_frames++;
      scr_b1 = $urandom;
    end

    if (++tx_k_now == 12) begin
      tx_k_now = 0;
      if (++tx_col_now == 90) begin
        tx_col_now = 0;
        if (++tx_row_now == 9)
          tx_row_now = 0;
      end
    end
  endtask

  // register bank traffic: masks, capture control and store accesses held until their acknowledge
  int rep_gap = 0;
  int cap_gap = 0;
  longint rep_accesses = 0;
  longint cap_reads = 0;

  task automatic step_registers();
    capture_arm = 0;

    if ($urandom_range(0, 99999) < mask_rate) begin
      case (pick(0, 3))
        0: b1_mask = chance(300) ? 8'h00 : 8'($urandom);
        1: b2_mask = chance(300) ? 8'h00 : 8'($urandom);
        2: b2_slot_en[31:0] = $urandom;
        default: b2_slot_en[47:32] = 16'($urandom);
      endcase
    end

    if ($urandom_range(0, 99999) < capture_rate) begin
      if (chance(500))
        capture_continuous = !capture_continuous;
      else
        capture_arm = 1;
    end

    // replacement store: image words, and replace-bit words with a few bits set
    if (rep_req) begin
      if (tx_reference.rep_ack) begin
        rep_req = 0;
        rep_gap = pick(2, 60);
        rep_accesses++;
      end
    end else if (rep_gap > 0) begin
      rep_gap--;
    end else if (core_rst_n && !rep_bist_en && $urandom_range(0, 9999) < replace_rate) begin
      rep_req = 1;
      rep_we = chance(800);
      if (chance(500)) begin
        rep_addr = 9'(pick(324, 368));
        rep_wdata = chance(300) ? 32'h0 : ($urandom & $urandom & $urandom);
      end else begin
        rep_addr = 9'(pick(0, 323));
        rep_wdata = $urandom;
      end
    end

    if (cap_req) begin
      if (rx_reference.cap_ack) begin
        cap_req = 0;
        cap_gap = pick(2, 60);
        cap_reads++;
      end
    end else if (cap_gap > 0) begin
      cap_gap--;
    end else if (core_rst_n && !cap_bist_en && $urandom_range(0, 9999) < read_rate) begin
      cap_req = 1;
      cap_addr = 9'(pick(0, 323));
    end
  endtask

  // clock and reset control
  int reframe_left = 0;
  int lof_left = 0;
  int rx_reset_left = 0;
  int tx_reset_left = 0;
  int core_reset_left = 0;
  int rx_release_left = 0;
  int tx_release_left = 0;
  int event_kind = -1;
  int event_left = 0;
  int event_step = 0;
  int event_count [EVENT_KINDS];
  int events_started = 0;

  function automatic bit rx_in_reset();
    return !rst_rx_n || rx_release_left != 0;
  endfunction

  function automatic bit tx_in_reset();
    return !rst_tx_n || tx_release_left != 0;
  endfunction

  task automatic lose_frame(input int cycles);
    in_frame = 0;
    reframe_left = cycles;
  endtask

  // gate enables and restarts, registered from the conditions at the last edge
  bit tx_reacquire = 1;

  task automatic step_control();
    bit rx_next, tx_next;
    rx_next = in_frame && !rx_in_reset() && !los;
    tx_next = !(los && tx_reacquire) && !tx_in_reset();
    if (!core_rst_n) begin
      en_rx = 0;
      en_tx = 0;
      en_cap = 0;
      en_rx_upper = 0;
      en_tx_upper = 0;
      rx_restart = 0;
      tx_restart = 0;
      tx_reacquire = 1;
    end else begin
      rx_restart = rx_next && !en_rx;
      tx_restart = tx_next && !en_tx;
      en_rx = rx_next;
      en_tx = tx_next;
      en_cap = rx_next && rx_reference.cap_clock_en;
      en_rx_upper = !sts12;
      en_tx_upper = !sts12;
      tx_reacquire = tx_in_reset() || los;
    end
  endtask

  task automatic step_resets();
    if (core_reset_left > 0) begin
      if (--core_reset_left == 0) begin
        core_rst_n = 1;
        rx_reset_left = 3;
        tx_reset_left = 3;
      end
      return;
    end
    if (rx_release_left > 0)
      rx_release_left--;
    if (tx_release_left > 0)
      tx_release_left--;
    if (rx_reset_left > 0 && --rx_reset_left == 0) begin
      rst_rx_n = 1;
      rx_release_left = 2;
    end
    if (tx_reset_left > 0 && --tx_reset_left == 0) begin
      rst_tx_n = 1;
      tx_release_left = 2;
    end
    if (reframe_left > 0 && --reframe_left == 0 && !los)
      in_frame = 1;
    if (lof_left > 0 && --lof_left == 0)
      lof = 0;
  endtask

  // one BIST access a cycle on a single-port store
  task automatic bist_access(input bit enable, output logic men, output logic wen, output logic ren,
                             inout logic [8:0] addr, inout logic [31:0] din);
    men = 0;
    wen = 0;
    ren = 0;
    if (!enable || chance(200))
      return;
    men = 1;
    wen = chance(500);
    ren = !wen;
    addr = 9'($urandom);
    if (wen)
      din = chance(500) ? 32'h0 : (chance(500) ? 32'hFFFFFFFF : $urandom);
  endtask

  task automatic step_bist(input bit replace);
    case (event_step)
      0: begin
        if (replace) begin
          rst_tx_n = 0;
          tx_reset_left = 1 << 30;
        end else begin
          capture_continuous = 0;
          if (rx_reference.capture_busy)
            return;
        end
        event_left = 5;
        event_step = 1;
      end
      1: if (--event_left == 0) begin
        if (replace)
          rep_bist_en = 1;
        else
          cap_bist_en = 1;
        event_left = 1;
        event_step = 2;
      end
      2: if (--event_left == 0) begin
        event_left = pick(300, 1200);
        event_step = 3;
      end
      3: begin
        if (replace)
          bist_access(1, rep_bist_men, rep_bist_wen, rep_bist_ren, rep_bist_addr, rep_bist_din);
        else
          bist_access(1, cap_bist_men, cap_bist_wen, cap_bist_ren, cap_bist_addr, cap_bist_din);
        if (--event_left == 0) begin
          event_left = 5;
          event_step = 4;
        end
      end
      4: begin
        if (replace)
          bist_access(0, rep_bist_men, rep_bist_wen, rep_bist_ren, rep_bist_addr, rep_bist_din);
        else
          bist_access(0, cap_bist_men, cap_bist_wen, cap_bist_ren, cap_bist_addr, cap_bist_din);
        if (--event_left == 0) begin
          rep_bist_en = 0;
          cap_bist_en = 0;
          event_left = 1;
          event_step = 5;
        end
      end
      default: if (--event_left == 0) begin
        if (replace)
          tx_reset_left = 1;
        event_kind = -1;
      end
    endcase
  endtask

  task automatic step_event();
    if (event_kind < 0) begin
      if (!core_rst_n || !rst_rx_n || !rst_tx_n || $urandom_range(0, 999999) >= event_rate)
        return;
      case (pick(0, 13))
        0, 1: event_kind = RX_RESET;
        2, 3: event_kind = TX_RESET;
        4: event_kind = CHIP_RESET;
        5, 6: event_kind = MODE_CHANGE;
        7, 8: event_kind = LOS;
        9, 10: event_kind = OOF;
        11: event_kind = CAPTURE_BIST;
        default: event_kind = REPLACE_BIST;
      endcase

      // every fourth disturbance is a kind not seen yet, so that every seed has each kind
      if (++events_started % 4 == 0)
        for (int kind = EVENT_KINDS - 1; kind >= 0; kind--)
          if (event_count[kind] == 0)
            event_kind = kind;
      event_count[event_kind]++;
      event_step = 0;
    end

    case (event_kind)
      RX_RESET: begin
        rst_rx_n = 0;
        rx_reset_left = chance(400) ? 16 : pick(16, 80);
        lose_frame(pick(FRAME_CYCLES, 2 * FRAME_CYCLES));
        event_kind = -1;
      end

      TX_RESET: begin
        rst_tx_n = 0;
        tx_reset_left = chance(400) ? 16 : pick(16, 80);
        event_kind = -1;
      end

      CHIP_RESET: begin
        core_rst_n = 0;
        rst_rx_n = 0;
        rst_tx_n = 0;
        core_reset_left = chance(400) ? 12 : pick(12, 40);
        rx_reset_left = 0;
        tx_reset_left = 0;
        los = 0;
        lof = 0;
        lof_left = 0;
        sts12 = 0;
        capture_continuous = 0;
        b1_mask = 0;
        b2_mask = 0;
        b2_slot_en = 0;
        rep_req = 0;
        cap_req = 0;
        lose_frame(pick(FRAME_CYCLES, 2 * FRAME_CYCLES));
        event_kind = -1;
      end

      // the new mode is seen for one edge before both soft resets take hold
      MODE_CHANGE: begin
        if (event_step == 0) begin
          sts12 = !sts12;
          event_step = 1;
        end else begin
          rst_rx_n = 0;
          rst_tx_n = 0;
          rx_reset_left = 16;
          tx_reset_left = 16;
          lose_frame(pick(FRAME_CYCLES, 2 * FRAME_CYCLES));
          event_kind = -1;
        end
      end

      LOS: begin
        if (event_step == 0) begin
          los = 1;
          in_frame = 0;
          event_left = pick(FRAME_CYCLES / 4, 2 * FRAME_CYCLES);
          event_step = 1;
        end else if (--event_left == 0) begin
          los = 0;
          lose_frame(1);
          line_row = pick(0, 8);
          line_col = pick(0, 89);
          line_k = pick(0, 11);
          event_kind = -1;
        end
      end

      OOF: begin
        lose_frame(pick(FRAME_CYCLES / 8, 2 * FRAME_CYCLES));
        if (chance(500)) begin
          lof = 1;
          lof_left = reframe_left + pick(1, FRAME_CYCLES);
        end
        event_kind = -1;
      end

      CAPTURE_BIST: step_bist(0);
      REPLACE_BIST: step_bist(1);

      default: event_kind = -1;
    endcase
  endtask

  // what the traffic reached, from the reference's ports
  longint b1_events = 0;
  longint b2_events = 0;
  longint sts12_cycles = 0;
  longint captures = 0;

  always @(posedge clk)
    if (core_rst_n) begin
      if (rx_reference.ev_valid && rx_reference.ev_index == 8'd240)
        b1_events++;
      if (rx_reference.ev_valid && rx_reference.ev_index == 8'd241)
        b2_events++;
      sts12_cycles += sts12;
    end

  always @(posedge rx_reference.capture_done)
    captures++;

  initial begin
    int cycles, seed, cycle;
    bit exercised;
    string names [4];

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = CYCLES_DEFAULT;
    if (!$value$plusargs("seed=%d", seed))
      seed = SEED_DEFAULT;
    void'($urandom(seed));

    names = '{"u_cg_b2_last", "u_cg_b2_last_upper", "u_cg_b2_hold", "u_cg_b2_hold_upper"};
    for (int gate = 0; gate < 4; gate++) begin
      closed[gate] = 0;
      opened[gate] = 0;
    end
    for (int kind = 0; kind < EVENT_KINDS; kind++)
      event_count[kind] = 0;
    for (int slot = 0; slot < 12; slot++) begin
      b2_sum[slot] = 0;
      b2_last[slot] = 0;
    end
    new_phase();
    lose_frame(FRAME_CYCLES);

    // chip reset held from power-up, with the clocks running
    repeat (12) @(negedge clk);
    core_rst_n = 1;
    rx_reset_left = 3;
    tx_reset_left = 3;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
      if (mismatches > 0)
        break;

      if (--phase_left <= 0)
        new_phase();
      step_control();
      step_resets();
      step_event();
      step_registers();
      step_receive();
      step_transmit();
    end

    exercised = 1;
    for (int gate = 0; gate < 4; gate++) begin
      longint total;
      total = closed[gate] + opened[gate];
      $display("%s: closed at %0d and open at %0d edges (%0d%% open)", names[gate], closed[gate], opened[gate],
               total == 0 ? 0 : 100 * opened[gate] / total);
      exercised &= opened[gate] > 0 && 100 * opened[gate] <= OPEN_PERCENT_LIMIT * total;
    end

    $display("%0d cycles in %0d phases (%0d in STS-12), %0d receive frames, %0d transmit frames",
             cycle, phases, sts12_cycles, rx_frames, tx_frames);
    $display("disturbances: %0d receive resets, %0d transmit resets, %0d chip resets, %0d mode changes, %0d LOS, %0d OOF, %0d capture BIST, %0d replacement BIST",
             event_count[RX_RESET], event_count[TX_RESET], event_count[CHIP_RESET], event_count[MODE_CHANGE],
             event_count[LOS], event_count[OOF], event_count[CAPTURE_BIST], event_count[REPLACE_BIST]);
    $display("receive events: %0d B1, %0d B2; %0d single-shot captures, %0d capture reads, %0d replacement accesses",
             b1_events, b2_events, captures, cap_reads, rep_accesses);
    $display("%0d draws checked, %0d out of range", draws, draws_outside);
    $display("%0d mismatches", mismatches);

    if (mismatches == 0) begin
      for (int kind = 0; kind < EVENT_KINDS; kind++)
        exercised &= event_count[kind] > 0;
      exercised &= b1_events > 0 && b2_events > 0 && sts12_cycles > 0 && sts12_cycles < cycles;
      if (!exercised)
        $display("the traffic left a gate or a case unexercised");
    end

    // the simulator's exit status follows $error, so a failure is raised as one
    if (mismatches > 0 || draws_outside > 0 || !exercised) begin
      $display("BENCH FAIL overhead gating");
      $error("overhead gating bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
