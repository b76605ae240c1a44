`timescale 1ns/1ps
module lane_gating_tb;

  localparam int N_ENGINES = 8;
  localparam int CYCLES_DEFAULT = 6000000;
  localparam int SEED_DEFAULT = 1;
  localparam int OPEN_PERCENT_LIMIT = 95;
  localparam int FRAME_CYCLES = 14375;
  localparam int ROW_WORDS = 1080;

  // legal ranges of drawn values: the pointer, the NDF delta of a sequence table word, and the line offsets
  // that this bench draws
  localparam int POINTER_MAX = 782;
  localparam int DELTA_MIN = -128;
  localparam int DELTA_MAX = 127;
  localparam int OFFSET_PPM_LIMIT = 8000;

  // pointer actions of the upstream transmitter
  localparam int STEADY = 0;
  localparam int INC = 1;
  localparam int DEC = 2;
  localparam int NDF = 3;
  localparam int NEW_POINTER = 4;
  localparam int INVALID = 5;
  localparam int AIS = 6;
  localparam int NDF_INVALID = 7;
  localparam int NEAR_CODES = 8;
  localparam int ACTIONS = 9;

  // disturbances
  localparam int RX_RESET = 0;
  localparam int TX_RESET = 1;
  localparam int BOTH_RESETS = 2;
  localparam int CHIP_RESET = 3;
  localparam int MODE_CHANGE = 4;
  localparam int LOS = 5;
  localparam int OOF = 6;
  localparam int BIST = 7;
  localparam int EVENT_KINDS = 8;

  localparam logic [9:0] I_BITS = 10'b1010101010;
  localparam logic [9:0] D_BITS = 10'b0101010101;

  logic clk = 0;
  wire clk_rx;
  wire clk_tx;

  always #(4.3475ns) clk = !clk;

  // lane inputs
  logic core_rst_n = 0;
  logic rst_rx_n = 0;
  logic rst_tx_n = 0;
  logic test_en = 0;

  logic sts12 = 0;
  logic [15:0] groups = 0;
  logic [239:0] slot_engine = 0;
  logic [47:0] slot_seq_en = 0;
  logic [47:0] slot_b3_corrupt = 0;
  logic [7:0] b3_mask = 0;

  logic rx_reacquire = 1;
  logic tx_reacquire = 1;
  logic lane_restart = 0;
  logic rx_restart = 0;

  logic rx_valid = 0;
  logic [31:0] rx_data = 0;
  logic [3:0] rx_row = 0;
  logic [6:0] rx_col = 0;
  logic [3:0] rx_k = 0;
  logic rx_sof = 0;

  logic tx_valid = 0;
  logic [3:0] tx_row = 0;
  logic [6:0] tx_col = 0;
  logic [3:0] tx_k = 0;
  logic tx_sof = 0;

  logic [2*N_ENGINES-1:0] eng_op = 0;
  logic [8*N_ENGINES-1:0] eng_delta = 0;
  logic [N_ENGINES-1:0] eng_running = 0;

  logic [3:0] status_k = 0;
  logic clear_held = 0;
  logic clear_slip = 0;

  logic bist_en = 0;
  logic bist_a_men = 0;
  logic bist_a_wen = 0;
  logic bist_a_ren = 0;
  logic [8:0] bist_a_addr = 0;
  logic [15:0] bist_a_din = 0;
  logic bist_b_men = 0;
  logic bist_b_wen = 0;
  logic bist_b_ren = 0;
  logic [8:0] bist_b_addr = 0;
  logic [15:0] bist_b_din = 0;

  // root and lane gates of the core, as the clock control makes them; open during the chip reset
  logic en_rx = 0;
  logic en_tx = 0;

  clock_gate u_cg_rx (.clk(clk), .en(en_rx | !core_rst_n), .test_en(1'b0), .gclk(clk_rx));
  clock_gate u_cg_tx (.clk(clk), .en(en_tx | !core_rst_n), .test_en(1'b0), .gclk(clk_tx));

  wire gated_txl_valid, gated_txl_is_h, gated_ev_rx_valid, gated_ev_tx_valid, gated_held_event, gated_slip_event;
  wire [7:0] gated_txl_byte, gated_ev_rx_index, gated_ev_tx_index;
  wire [8:0] gated_ev_rx_amount, gated_ev_tx_amount;
  wire [31:0] gated_status_rx, gated_status_tx;
  wire [15:0] gated_bist_dout;

  wire reference_txl_valid, reference_txl_is_h, reference_ev_rx_valid, reference_ev_tx_valid;
  wire reference_held_event, reference_slip_event;
  wire [7:0] reference_txl_byte, reference_ev_rx_index, reference_ev_tx_index;
  wire [8:0] reference_ev_rx_amount, reference_ev_tx_amount;
  wire [31:0] reference_status_rx, reference_status_tx;
  wire [15:0] reference_bist_dout;

  lane #(.LANE(0), .N_ENGINES(N_ENGINES)) u_gated (
    .*,
    .txl_valid   (gated_txl_valid),
    .txl_byte    (gated_txl_byte),
    .txl_is_h    (gated_txl_is_h),
    .ev_rx_valid (gated_ev_rx_valid),
    .ev_rx_index (gated_ev_rx_index),
    .ev_rx_amount(gated_ev_rx_amount),
    .ev_tx_valid (gated_ev_tx_valid),
    .ev_tx_index (gated_ev_tx_index),
    .ev_tx_amount(gated_ev_tx_amount),
    .status_rx   (gated_status_rx),
    .status_tx   (gated_status_tx),
    .held_event  (gated_held_event),
    .slip_event  (gated_slip_event),
    .bist_dout   (gated_bist_dout)
  );

  lane #(.LANE(0), .N_ENGINES(N_ENGINES)) u_reference (
    .*,
    .txl_valid   (reference_txl_valid),
    .txl_byte    (reference_txl_byte),
    .txl_is_h    (reference_txl_is_h),
    .ev_rx_valid (reference_ev_rx_valid),
    .ev_rx_index (reference_ev_rx_index),
    .ev_rx_amount(reference_ev_rx_amount),
    .ev_tx_valid (reference_ev_tx_valid),
    .ev_tx_index (reference_ev_tx_index),
    .ev_tx_amount(reference_ev_tx_amount),
    .status_rx   (reference_status_rx),
    .status_tx   (reference_status_tx),
    .held_event  (reference_held_event),
    .slip_event  (reference_slip_event),
    .bist_dout   (reference_bist_dout)
  );

  // generator slot gates: held open in the reference, watched in the gated copy
  wire [11:0] gen_gate_open;

  for (genvar slot = 0; slot < 12; slot++) begin : g_slot_gate
    initial force u_reference.u_gen.g_slot[slot].u_cg_slot.en = 1'b1;

    assign gen_gate_open[slot] = u_gated.u_gen.g_slot[slot].u_cg_slot.en;
  end

  // gate use, sampled at each edge of the gate's own clock before the registers move
  longint gen_closed = 0;
  longint gen_opened = 0;
  bit [11:0] gen_ever_open = 0;

  always @(posedge clk_tx)
    if (core_rst_n && rst_tx_n)
      for (int slot = 0; slot < 12; slot++) begin
        if (gen_gate_open[slot] === 1'b1) begin
          gen_opened++;
          gen_ever_open[slot] = 1;
        end else begin
          gen_closed++;
        end
      end

  // comparison
  int mismatches = 0;

  task automatic compare(input int cycle, input string name, input logic [255:0] gated,
                         input logic [255:0] reference);
    if (gated !== reference) begin
      mismatches++;
      if (mismatches <= 10)
        $display("mismatch at cycle %0d: %s gated %0h, reference %0h", cycle, name, gated, reference);
    end
  endtask

`define CHECK(path) compare(cycle, `"path`", 256'(u_gated.path), 256'(u_reference.path))

  task automatic check_cycle(input int cycle);
    compare(cycle, "txl_valid txl_byte txl_is_h", 256'({gated_txl_valid, gated_txl_byte, gated_txl_is_h}),
            256'({reference_txl_valid, reference_txl_byte, reference_txl_is_h}));
    compare(cycle, "ev_rx", 256'({gated_ev_rx_valid, gated_ev_rx_index, gated_ev_rx_amount}),
            256'({reference_ev_rx_valid, reference_ev_rx_index, reference_ev_rx_amount}));
    compare(cycle, "ev_tx", 256'({gated_ev_tx_valid, gated_ev_tx_index, gated_ev_tx_amount}),
            256'({reference_ev_tx_valid, reference_ev_tx_index, reference_ev_tx_amount}));
    compare(cycle, "status_rx", 256'(gated_status_rx), 256'(reference_status_rx));
    compare(cycle, "status_tx", 256'(gated_status_tx), 256'(reference_status_tx));
    compare(cycle, "held_event slip_event", 256'({gated_held_event, gated_slip_event}),
            256'({reference_held_event, reference_slip_event}));
    compare(cycle, "bist_dout", 256'(gated_bist_dout), 256'(reference_bist_dout));

    // interpreter
    `CHECK(u_interp.h1_q);
    `CHECK(u_interp.state_q);
    `CHECK(u_interp.ptr_q);
    `CHECK(u_interp.invalid_q);
    `CHECK(u_interp.ais_q);
    `CHECK(u_interp.cand_count_q);
    `CHECK(u_interp.cand_ptr_q);
    `CHECK(u_interp.adj_q);
    `CHECK(u_interp.concat_q);
    `CHECK(u_interp.s5_valid);
    `CHECK(u_interp.s5_j1);
    `CHECK(u_interp.s5_spe);
    `CHECK(u_interp.s5_k);
    `CHECK(u_interp.s5_lead);
    `CHECK(u_interp.s5_byte);
    `CHECK(u_interp.event_valid);
    `CHECK(u_interp.event_index);
    `CHECK(u_interp.group_in);
    `CHECK(u_interp.sts12_in);
    `CHECK(u_interp.group_q);
    `CHECK(u_interp.sts12_q);

    // b3 check
    `CHECK(u_b3.parity_q);
    `CHECK(u_b3.previous_q);
    `CHECK(u_b3.count_q);
    `CHECK(u_b3.parity_ok_q);
    `CHECK(u_b3.previous_ok_q);
    `CHECK(u_b3.b3_event);
    `CHECK(u_b3.b3_index);
    `CHECK(u_b3.b3_amount);

    // generator
    `CHECK(u_gen.phase_q);
    `CHECK(u_gen.ptr_q);
    `CHECK(u_gen.adj_q);
    `CHECK(u_gen.delta_q);
    `CHECK(u_gen.ndf_next_q);
    `CHECK(u_gen.space_q);
    `CHECK(u_gen.pend_valid_q);
    `CHECK(u_gen.pend_op_q);
    `CHECK(u_gen.pend_delta_q);
    `CHECK(u_gen.held_q);
    `CHECK(u_gen.slip_q);
    `CHECK(u_gen.fill_q);
    `CHECK(u_gen.b3_count_q);
    `CHECK(u_gen.b3_offset_q);
    `CHECK(u_gen.read_next);

    // store pointers and ports
    `CHECK(u_write.wr_addr);
    `CHECK(u_write.wr_lap);
    `CHECK(u_write.discard);
    `CHECK(u_write.slip);
    `CHECK(u_read.rd_addr);
    `CHECK(u_read.rd_lap);
    `CHECK(u_read.s1_fill);
    `CHECK(u_read.s2_data);
    `CHECK(write_en);
    `CHECK(write_addr);
    `CHECK(write_data);
    `CHECK(read_en);
    `CHECK(read_addr);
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

  function automatic int pick_legal(input string name, input int low, input int high, input int legal_low,
                                    input int legal_high);
    return checked(name, pick(low < legal_low ? legal_low : low, high > legal_high ? legal_high : high),
                   legal_low, legal_high);
  endfunction

  // payload position of a slot byte, 0 at the byte after H3
  function automatic int position(input int row, input int col);
    int base;
    case (row)
      0: base = 522;
      1: base = 609;
      2: base = 696;
      3: base = 0;
      default: base = 87 * (row - 3);
    endcase
    return base + col - 3;
  endfunction

  // payload of the overflow run: the offset from J1 mixed with its upper bits, so that no shift of the SPE
  // repeats it
  function automatic logic [7:0] spe_pattern(input int offset);
    return 8'(offset + 85 * (offset / 256));
  endfunction

  function automatic int pointer_step(input int value, input bit up);
    if (up)
      return value == 782 ? 0 : value + 1;
    return value == 0 ? 782 : value - 1;
  endfunction

  // upstream transmitter of the lane's twelve slots; in the overflow run every payload byte of a slot carries
  // a pattern of its offset from J1
  bit overflow_run = 0;
  int up_pointer [12];
  int up_spe_pointer [12];
  int run_kind [12];
  int run_left [12];
  int run_value [12];
  int action [12];
  bit ais_on [12];
  bit concat [12];
  logic [7:0] h2_byte [12];
  logic [7:0] parity [12];
  logic [7:0] last_parity [12];
  int after_j1 [12];
  bit have_j1 [12];
  int profile [12];
  bit member_wrong [12];

  // phase settings
  int weights [4][ACTIONS];
  int b3_error_rate;
  int member_error_rate;
  int group_rate;
  int config_rate;
  int inject_rate;
  int engine_run_rate;
  int engine_op_weights [4];
  int clear_rate;
  int event_rate;

  // rates as fractions of 2^32 per core cycle
  longint rx_step;
  longint tx_step;
  longint rx_phase = 0;
  longint tx_phase = 0;

  // receive line position
  int line_row = 0;
  int line_col = 0;
  int line_k = 0;
  bit rx_feed = 0;

  // transmit frame position
  bit tx_started = 0;
  int tx_wait = 0;
  int tx_burst = 0;
  int tx_row_now = 0;
  int tx_col_now = 0;
  int tx_k_now = 0;
  int engine_word = 0;
  bit frame_inject = 0;

  // clock and reset control
  bit in_frame = 0;
  bit los = 0;
  int lof_left = 0;
  int reframe_left = 0;
  int rx_reset_left = 0;
  int tx_reset_left = 0;
  int core_reset_left = 0;
  int rx_release_left = 0;
  int tx_release_left = 0;
  bit bist_on = 0;
  int event_kind = -1;
  int event_left = 0;
  int event_step = 0;
  int event_count [EVENT_KINDS];

  function automatic bit rx_in_reset();
    return !rst_rx_n || rx_release_left != 0;
  endfunction

  function automatic bit tx_in_reset();
    return !rst_tx_n || tx_release_left != 0;
  endfunction

  function automatic bit group_on(input int index);
    return sts12 ? groups[index] : groups[4 * index];
  endfunction

  function automatic longint rate(input int ppm);
    void'(checked("line offset", ppm, -OFFSET_PPM_LIMIT, OFFSET_PPM_LIMIT));
    return longint'(4294967296.0 * 77.76 / 115.0 * (1.0 + ppm * 1.0e-6));
  endfunction

  function automatic int pick_offset();
    int choice;
    choice = pick(0, 99);
    if (choice < 30)
      return 0;
    if (choice < 55)
      return chance(500) ? 20 : -20;
    if (choice < 70)
      return chance(500) ? 120 : -120;
    if (choice < 80)
      return chance(500) ? 280 : -280;
    if (choice < 95)
      return chance(500) ? 3000 : -3000;
    return chance(500) ? 8000 : -8000;
  endfunction

  function automatic int pick_pointer(input int near);
    int choice;
    choice = pick(0, 9);
    if (choice < 3)
      return pick(0, POINTER_MAX);
    if (choice < 5)
      return chance(500) ? pick(0, 3) : pick(POINTER_MAX - 3, POINTER_MAX);
    return pick_legal("near pointer", near - 16, near + 16, 0, POINTER_MAX);
  endfunction

  function automatic int pick_action(input int slot);
    int total, choice;
    total = 0;
    for (int kind = 0; kind < ACTIONS; kind++)
      total += weights[profile[slot]][kind];
    choice = pick(0, total - 1);
    for (int kind = 0; kind < ACTIONS; kind++) begin
      if (choice < weights[profile[slot]][kind])
        return kind;
      choice -= weights[profile[slot]][kind];
    end
    return STEADY;
  endfunction

  // H1 of an owner slot, which also decides the frame's action
  function automatic logic [7:0] owner_h1(input int slot);
    logic [9:0] value;
    logic [3:0] flag;
    logic [1:0] size;
    int pointer;

    if (run_left[slot] == 0) begin
      run_kind[slot] = pick_action(slot);
      case (run_kind[slot])
        STEADY: run_left[slot] = profile[slot] == 0 ? pick(1, 12) : pick(1, 4);
        NEW_POINTER: run_left[slot] = pick(1, 5);
        INVALID: run_left[slot] = pick(1, 10);
        AIS: run_left[slot] = pick(1, 6);
        NDF_INVALID: run_left[slot] = pick(1, 9);
        NEAR_CODES: run_left[slot] = pick(1, 4);
        default: run_left[slot] = 1;
      endcase
      run_value[slot] = pick_pointer(up_pointer[slot]);
    end
    run_left[slot]--;

    pointer = up_pointer[slot];
    flag = 4'b0110;
    size = chance(900) ? 2'b00 : 2'($urandom);
    value = 10'(pointer);
    action[slot] = run_kind[slot];
    ais_on[slot] = 0;

    case (run_kind[slot])
      INC: begin
        value = 10'(pointer) ^ (I_BITS & ~(chance(700) ? 10'd0 : (10'd1 << (2 * pick(0, 4) + 1))));
        up_pointer[slot] = pointer_step(pointer, 1);
      end
      DEC: begin
        value = 10'(pointer) ^ (D_BITS & ~(chance(700) ? 10'd0 : (10'd1 << (2 * pick(0, 4)))));
        up_pointer[slot] = pointer_step(pointer, 0);
      end
      NDF: begin
        flag = chance(800) ? 4'b1001 : 4'b1001 ^ (4'd1 << pick(0, 3));
        up_pointer[slot] = pick_pointer(pointer);
        value = 10'(up_pointer[slot]);
      end
      NEW_POINTER: begin
        up_pointer[slot] = run_value[slot];
        value = 10'(run_value[slot]);
      end
      INVALID: begin
        case (pick(0, 3))
          0: value = 10'(pick(783, 1023));
          1: flag = chance(500) ? 4'b0000 : 4'b1111;
          2: value = 10'(pointer) ^ 10'b0000000011;
          default: begin
            flag = 4'($urandom);
            value = 10'($urandom);
          end
        endcase
      end
      AIS: ais_on[slot] = 1;
      NDF_INVALID: begin
        flag = 4'b1001;
        value = 10'(pick(783, 1023));
      end
      NEAR_CODES: flag = 4'b0110 ^ (4'd1 << pick(0, 3));
      default: ;
    endcase
    void'(checked("pointer", up_pointer[slot], 0, POINTER_MAX));

    if (ais_on[slot]) begin
      h2_byte[slot] = 8'hFF;
      return 8'hFF;
    end
    h2_byte[slot] = value[7:0];
    return {flag, size, value[9:8]};
  endfunction

  // SPE byte, with B3 of the previous SPE 87 owner bytes after J1
  function automatic logic [7:0] spe_byte(input int slot, input int owner, input int pos);
    logic [7:0] value;
    value = 8'($urandom);
    if (slot == owner && pos == up_spe_pointer[owner]) begin
      last_parity[owner] = parity[owner];
      parity[owner] = 8'h00;
      after_j1[owner] = 0;
      have_j1[owner] = 1;
    end else if (slot == owner && have_j1[owner]) begin
      after_j1[owner]++;
      if (after_j1[owner] == 87)
        value = last_parity[owner] ^ (chance(b3_error_rate) ? 8'(pick(1, 255)) : 8'h00);
    end
    if (overflow_run && slot == owner && have_j1[owner])
      value = spe_pattern(after_j1[owner]);
    if (ais_on[owner])
      value = 8'hFF;
    parity[owner] ^= value;
    return value;
  endfunction

  function automatic logic [7:0] line_byte(input int row, input int col, input int slot);
    int owner;
    owner = (slot >= 4 && concat[slot]) ? slot % 4 : slot;

    if (row == 3 && col == 0) begin
      if (slot == owner)
        return owner_h1(slot);
      action[slot] = STEADY;
      ais_on[slot] = 0;
      if (ais_on[owner]) begin
        h2_byte[slot] = 8'hFF;
        return 8'hFF;
      end
      if (chance(member_error_rate)) begin
        h2_byte[slot] = chance(500) ? 8'hFF : 8'($urandom);
        return chance(500) ? 8'hFF : 8'($urandom);
      end
      h2_byte[slot] = 8'hFF;
      return 8'h93;
    end

    if (row == 3 && col == 1)
      return h2_byte[slot];

    if (row == 3 && col == 2) begin
      if (slot == owner)
        up_spe_pointer[slot] = up_pointer[slot];
      if (action[owner] == DEC)
        return spe_byte(slot, owner, -1);
      return ais_on[owner] ? 8'hFF : 8'h00;
    end

    if (col < 3)
      return 8'($urandom);

    if (row == 3 && col == 3 && action[owner] == INC)
      return 8'h00;
    return spe_byte(slot, owner, position(row, col));
  endfunction

  // new traffic settings
  int phase_left = 0;
  int phases = 0;

  task automatic new_phase();
    int style;
    phases++;
    phase_left = pick(2 * FRAME_CYCLES, 10 * FRAME_CYCLES);
    style = pick(0, 9);

    for (int slot = 0; slot < 12; slot++) begin
      int choice;
      choice = pick(0, 9);
      profile[slot] = style < 3 ? 0 : (choice < 5 ? 0 : (choice < 8 ? 1 : 2));
      member_wrong[slot] = style >= 7 && chance(250);
    end

    // members that disagree with GROUPS get their group turned on and long enough to reach the concatenation limit
    if (style >= 7) begin
      phase_left = pick(10 * FRAME_CYCLES, 16 * FRAME_CYCLES);
      for (int slot = 4; slot < 12; slot++)
        if (member_wrong[slot])
          groups[sts12 ? slot % 4 : 4 * (slot % 4)] = 1'b1;
    end

    // every eighth phase the line drifts far enough to slip the stores, slow and fast in turn
    if (phases % 8 == 0) begin
      rx_step = rate(phases % 16 == 0 ? OFFSET_PPM_LIMIT : -OFFSET_PPM_LIMIT);
      phase_left = pick(4 * FRAME_CYCLES, 10 * FRAME_CYCLES);
    end else begin
      rx_step = rate(pick_offset());
    end
    tx_step = rate(0);
    b3_error_rate = chance(500) ? 0 : pick(50, 400);
    member_error_rate = style < 7 ? 0 : pick(10, 200);
    group_rate = chance(500) ? 0 : pick(2, 15);
    config_rate = pick(0, 50);
    inject_rate = chance(200) ? 0 : pick(500, 1000);
    engine_run_rate = pick(300, 1000);
    engine_op_weights[0] = pick(2, 10);
    engine_op_weights[1] = pick(1, 6);
    engine_op_weights[2] = pick(1, 6);
    engine_op_weights[3] = pick(0, 4);
    clear_rate = pick(0, 2);
    event_rate = pick(4, 15);
  endtask

  function automatic logic [1:0] pick_op();
    int total, choice;
    total = engine_op_weights[0] + engine_op_weights[1] + engine_op_weights[2] + engine_op_weights[3];
    choice = pick(0, total - 1);
    for (int op = 0; op < 4; op++) begin
      if (choice < engine_op_weights[op])
        return 2'(op);
      choice -= engine_op_weights[op];
    end
    return 2'd0;
  endfunction

  task automatic new_commands();
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      eng_running[engine] = chance(engine_run_rate);
      eng_op[2 * engine +: 2] = pick_op();
      eng_delta[8 * engine +: 8] = chance(800) ? 8'(pick_legal("engine delta", -20, 20, DELTA_MIN, DELTA_MAX))
                                                 : 8'($urandom);
    end
  endtask

  // configuration as the register bank holds it after reset
  task automatic reset_configuration();
    sts12 = 0;
    groups = 0;
    slot_engine = 0;
    slot_seq_en = 0;
    slot_b3_corrupt = 0;
    b3_mask = 0;
    eng_op = 0;
    eng_delta = 0;
    eng_running = 0;
  endtask

  task automatic step_configuration();
    status_k = 4'($urandom);
    clear_held = chance(clear_rate);
    clear_slip = chance(clear_rate);

    // mostly the bits that group this lane's slots
    if ($urandom_range(0, 999999) < group_rate) begin
      if (chance(200))
        groups[pick(0, 15)] ^= 1'b1;
      else if (sts12)
        groups[pick(0, 3)] ^= 1'b1;
      else
        groups[4 * pick(0, 3)] ^= 1'b1;
    end

    if ($urandom_range(0, 99999) < config_rate) begin
      int slot;
      slot = pick(0, 47);
      slot_engine[5 * slot +: 5] = chance(850) ? 5'(pick(0, N_ENGINES - 1)) : 5'(pick(N_ENGINES, 31));
      slot_seq_en[slot] = chance(750);
      slot_b3_corrupt[slot] = chance(400);
      if (chance(100))
        b3_mask = chance(200) ? 8'h00 : 8'($urandom);
    end
  endtask

  // disturbances, one at a time
  task automatic start_event();
    int choice;
    choice = pick(0, 99);
    if (choice < 12)
      event_kind = RX_RESET;
    else if (choice < 24)
      event_kind = TX_RESET;
    else if (choice < 32)
      event_kind = BOTH_RESETS;
    else if (choice < 40)
      event_kind = CHIP_RESET;
    else if (choice < 54)
      event_kind = MODE_CHANGE;
    else if (choice < 68)
      event_kind = LOS;
    else if (choice < 88)
      event_kind = OOF;
    else
      event_kind = BIST;
    event_count[event_kind]++;
    event_step = 0;
    event_left = 0;
  endtask

  // one March-like access a cycle, written on port A and read on port B
  task automatic bist_access(input bit enable);
    bist_a_men = 0;
    bist_a_wen = 0;
    bist_a_ren = 0;
    bist_b_men = 0;
    bist_b_wen = 0;
    bist_b_ren = 0;
    if (!enable)
      return;
    if (chance(500)) begin
      bist_a_men = 1;
      bist_a_wen = 1;
      bist_a_addr = 9'($urandom);
      bist_a_din = chance(500) ? 16'h0000 : (chance(500) ? 16'hFFFF : 16'($urandom));
    end
    if (chance(600)) begin
      bist_b_men = 1;
      bist_b_ren = 1;
      bist_b_addr = 9'($urandom);
    end
  endtask

  // the framer finds the frame again two frames after a reset or a loss
  task automatic lose_frame(input int cycles);
    in_frame = 0;
    reframe_left = cycles;
  endtask

  task automatic step_event();
    if (event_kind < 0) begin
      if (!core_rst_n || !rst_rx_n || !rst_tx_n || bist_on || $urandom_range(0, 999999) >= event_rate)
        return;
      start_event();
    end

    case (event_kind)
      RX_RESET, TX_RESET, BOTH_RESETS: begin
        int length;
        length = chance(400) ? 16 : pick(16, 80);
        if (event_kind != TX_RESET) begin
          rst_rx_n = 0;
          rx_reset_left = length;
          lose_frame(pick(FRAME_CYCLES, 2 * FRAME_CYCLES) + length);
        end
        if (event_kind != RX_RESET) begin
          rst_tx_n = 0;
          tx_reset_left = length + (event_kind == BOTH_RESETS ? pick(0, 4) : 0);
        end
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
        lof_left = 0;
        lose_frame(pick(FRAME_CYCLES, 2 * FRAME_CYCLES) + core_reset_left);
        reset_configuration();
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
          lose_frame(pick(FRAME_CYCLES, 2 * FRAME_CYCLES) + 16);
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
        if (chance(500))
          lof_left = reframe_left + pick(1, 2 * FRAME_CYCLES);
        event_kind = -1;
      end

      // both paths held in soft reset while the store is tested, as the owner rule asks
      BIST: begin
        case (event_step)
          0: begin
            rst_rx_n = 0;
            rst_tx_n = 0;
            rx_reset_left = 1 << 30;
            tx_reset_left = 1 << 30;
            event_left = 20;
            event_step = 1;
          end
          1: if (--event_left == 0) begin
            bist_on = 1;
            event_left = 4;
            event_step = 2;
          end
          2: if (--event_left == 0) begin
            bist_en = 1;
            event_left = 1;
            event_step = 3;
          end
          3: if (--event_left == 0) begin
            event_left = pick(300, 1200);
            event_step = 4;
          end
          4: begin
            bist_access(1);
            if (--event_left == 0) begin
              event_left = 5;
              event_step = 5;
            end
          end
          5: begin
            bist_access(0);
            if (--event_left == 0) begin
              bist_en = 0;
              event_left = 1;
              event_step = 6;
            end
          end
          default: if (--event_left == 0) begin
            bist_on = 0;
            rx_reset_left = 1;
            tx_reset_left = 1;
            lose_frame(pick(FRAME_CYCLES, 2 * FRAME_CYCLES));
            event_kind = -1;
          end
        endcase
      end

      default: event_kind = -1;
    endcase
  endtask

  // resets released in step with the clock, the path status two cycles later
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
    if (lof_left > 0)
      lof_left--;
  endtask

  // overflow run: the slots' transmitted bytes, taken in issue order, checked against the pattern of offsets from
  // J1 that the upstream payload carries, through the store's overflow, re-acquire and the return of the traffic
  localparam int OVERFLOW_PPM = 3000;
  localparam int START_FRAMES = 24;
  localparam int CLEAN_FRAMES = 4;
  localparam int OVERFLOW_FRAMES = 40;
  localparam int RESUME_FRAMES = 12;
  localparam int CHECKED_FRAMES = 8;

  typedef struct packed {
    logic [3:0] row;
    logic [6:0] col;
    logic [3:0] k;
  } issue_t;

  issue_t issued [$];

  int tx_pointer [12];
  int tx_pointer_next [12];
  int tx_adjust [12];
  logic [7:0] tx_h1 [12];
  bit tx_spe [12];
  longint spe_bytes [12];
  longint ais_starts [12];
  longint spe_starts [12];
  bit slip_seen [12];
  bit reacquire_seen [12];
  longint resumed_bytes [12];
  int traffic_errors = 0;

  // steps: 0 start, 1 clean traffic, 2 receive fast until every store overflows, 3 re-acquire, 4 traffic again
  int overflow_step = 0;
  int step_cycles = 0;
  int spe_starts_before [12];

  task automatic traffic_error(input int cycle, input string text);
    traffic_errors++;
    if (traffic_errors <= 10)
      $display("traffic error at cycle %0d: %s", cycle, text);
  endtask

  task automatic start_ais(input int cycle, input int slot);
    tx_spe[slot] = 0;
    ais_starts[slot]++;
    if (overflow_step != 2 && overflow_step != 3)
      traffic_error(cycle, $sformatf("slot %0d turns to path AIS outside the overflow", slot));
  endtask

  // payload byte at position pos (H3 is -1)
  task automatic check_payload(input int cycle, input int slot, input int pos, input logic [7:0] data);
    logic [7:0] expected;
    if (!tx_spe[slot]) begin
      if (data !== 8'hFF)
        traffic_error(cycle, $sformatf("slot %0d sends %0h at position %0d in path AIS", slot, data, pos));
      return;
    end
    expected = spe_pattern((pos - tx_pointer[slot] + 2 * 783) % 783);
    if (data === expected) begin
      spe_bytes[slot]++;
      if (overflow_step == 4)
        resumed_bytes[slot]++;
    end else if (data === 8'hFF) begin
      start_ais(cycle, slot);
    end else begin
      traffic_error(cycle, $sformatf("slot %0d sends %0h at position %0d, %0h expected from pointer %0d", slot, data,
                                     pos, expected, tx_pointer[slot]));
    end
  endtask

  task automatic check_pointer(input int cycle, input int slot, input logic [7:0] h2);
    logic [9:0] value;
    value = {tx_h1[slot][1:0], h2};

    if (tx_h1[slot] == 8'hFF && h2 == 8'hFF) begin
      if (tx_spe[slot])
        start_ais(cycle, slot);
      tx_adjust[slot] = AIS;
      return;
    end
    if (tx_h1[slot][3:2] != 2'b00)
      traffic_error(cycle, $sformatf("slot %0d sends ss bits %0b", slot, tx_h1[slot][3:2]));

    tx_pointer_next[slot] = tx_pointer[slot];
    tx_adjust[slot] = STEADY;
    case (tx_h1[slot][7:4])
      4'b1001: begin
        if (value > POINTER_MAX)
          traffic_error(cycle, $sformatf("slot %0d sends NDF with pointer %0d", slot, value));
        if (!tx_spe[slot])
          spe_starts[slot]++;
        tx_spe[slot] = 1;
        tx_adjust[slot] = NDF;
        tx_pointer_next[slot] = value;
      end
      4'b0110: begin
        if (!tx_spe[slot])
          traffic_error(cycle, $sformatf("slot %0d leaves path AIS without NDF", slot));
        else if (value == (10'(tx_pointer[slot]) ^ I_BITS)) begin
          tx_adjust[slot] = INC;
          tx_pointer_next[slot] = pointer_step(tx_pointer[slot], 1);
        end else if (value == (10'(tx_pointer[slot]) ^ D_BITS)) begin
          tx_adjust[slot] = DEC;
          tx_pointer_next[slot] = pointer_step(tx_pointer[slot], 0);
        end else if (value != 10'(tx_pointer[slot]))
          traffic_error(cycle, $sformatf("slot %0d moves from pointer %0d to %0d without NDF", slot,
                                         tx_pointer[slot], value));
      end
      default: traffic_error(cycle, $sformatf("slot %0d sends NDF bits %4b", slot, tx_h1[slot][7:4]));
    endcase
  endtask

  // the pointer takes its new value at the justification opportunity, where the SPE bytes shift
  task automatic check_transmitted(input int cycle, input issue_t word, input logic [7:0] data, input bit is_h);
    int slot, row, col;
    slot = word.k;
    row = word.row;
    col = word.col;

    if (is_h !== (row == 3 && col < 3))
      traffic_error(cycle, $sformatf("H byte flag %b on row %0d column %0d", is_h, row, col));

    if (row == 3 && col == 0) begin
      tx_h1[slot] = data;
    end else if (row == 3 && col == 1) begin
      check_pointer(cycle, slot, data);
    end else if (row == 3 && col == 2) begin
      if (tx_spe[slot] && tx_adjust[slot] == DEC) begin
        tx_pointer[slot] = tx_pointer_next[slot];
        check_payload(cycle, slot, -1, data);
      end else if (tx_spe[slot] && data !== 8'h00) begin
        traffic_error(cycle, $sformatf("slot %0d sends H3 %0h without a negative justification", slot, data));
      end else if (!tx_spe[slot] && data !== 8'hFF) begin
        traffic_error(cycle, $sformatf("slot %0d sends H3 %0h in path AIS", slot, data));
      end
    end else if (col >= 3) begin
      if (row == 3 && col == 3 && tx_spe[slot]) begin
        tx_pointer[slot] = tx_pointer_next[slot];
        if (tx_adjust[slot] == INC) begin
          if (data !== 8'h00)
            traffic_error(cycle, $sformatf("slot %0d sends stuff byte %0h", slot, data));
          return;
        end
      end
      check_payload(cycle, slot, position(row, col), data);
    end
  endtask

  // the status port is read one slot a cycle, in turn
  task automatic check_traffic(input int cycle);
    int slot;

    if (gated_txl_valid) begin
      if (issued.size() == 0)
        traffic_error(cycle, "a transmitted byte without an issued word");
      else
        check_transmitted(cycle, issued.pop_front(), gated_txl_byte, gated_txl_is_h);
    end

    slot = status_k;
    if (slot < 12) begin
      if (gated_status_tx[18])
        slip_seen[slot] = 1;
      if (gated_status_tx[16] && overflow_step >= 2)
        reacquire_seen[slot] = 1;
      if (gated_status_tx[16] && (overflow_step == 1 || overflow_step == 4))
        traffic_error(cycle, $sformatf("slot %0d in re-acquire", slot));
      if (gated_status_tx[18] && overflow_step < 2)
        traffic_error(cycle, $sformatf("slot %0d slips before the receive side runs fast", slot));
    end
    if ((gated_ev_tx_valid && gated_ev_tx_index == 8'd247) || (gated_ev_rx_valid && gated_ev_rx_index == 8'd247
        && overflow_step != 2 && overflow_step != 3))
      traffic_error(cycle, "an overflow or underflow outside the fast receive");
  endtask

  function automatic bit all_slots(input bit flags [12]);
    for (int slot = 0; slot < 12; slot++)
      if (!flags[slot])
        return 0;
    return 1;
  endfunction

  task automatic next_overflow_step(input int cycle);
    bit done [12];
    int limit;

    step_cycles++;
    case (overflow_step)
      0: begin
        for (int slot = 0; slot < 12; slot++)
          done[slot] = tx_spe[slot];
        limit = START_FRAMES;
      end
      1: begin
        for (int slot = 0; slot < 12; slot++)
          done[slot] = step_cycles >= CLEAN_FRAMES * FRAME_CYCLES;
        limit = CLEAN_FRAMES + 1;
      end
      2: begin
        for (int slot = 0; slot < 12; slot++)
          done[slot] = slip_seen[slot] && reacquire_seen[slot] && ais_starts[slot] > 0;
        limit = OVERFLOW_FRAMES;
      end
      3: begin
        for (int slot = 0; slot < 12; slot++)
          done[slot] = tx_spe[slot] && spe_starts[slot] > spe_starts_before[slot];
        limit = RESUME_FRAMES;
      end
      default: begin
        for (int slot = 0; slot < 12; slot++)
          done[slot] = step_cycles >= CHECKED_FRAMES * FRAME_CYCLES;
        limit = CHECKED_FRAMES + 1;
      end
    endcase

    if (all_slots(done)) begin
      $display("overflow run: step %0d done at cycle %0d after %0d cycles", overflow_step, cycle, step_cycles);
      overflow_step++;
      step_cycles = 0;
      if (overflow_step == 2)
        rx_step = rate(OVERFLOW_PPM);
      if (overflow_step == 3) begin
        rx_step = rate(0);
        for (int slot = 0; slot < 12; slot++)
          spe_starts_before[slot] = spe_starts[slot];
      end
    end else if (step_cycles >= limit * FRAME_CYCLES) begin
      for (int slot = 0; slot < 12; slot++)
        if (!done[slot])
          traffic_error(cycle, $sformatf("slot %0d not through step %0d after %0d frames", slot, overflow_step,
                                         limit));
      overflow_step = 5;
    end
  endtask

  // a steady line at the transmit rate, no disturbance, no command and no change of configuration
  task automatic overflow_settings();
    overflow_run = 1;
    phase_left = 1 << 30;
    reset_configuration();
    for (int slot = 0; slot < 12; slot++) begin
      profile[slot] = 3;
      member_wrong[slot] = 0;
      tx_pointer[slot] = 0;
      tx_pointer_next[slot] = 0;
      tx_adjust[slot] = STEADY;
      tx_h1[slot] = 0;
      tx_spe[slot] = 0;
      spe_bytes[slot] = 0;
      ais_starts[slot] = 0;
      spe_starts[slot] = 0;
      slip_seen[slot] = 0;
      reacquire_seen[slot] = 0;
      resumed_bytes[slot] = 0;
    end
    rx_step = rate(0);
    tx_step = rate(0);
    b3_error_rate = 0;
    member_error_rate = 0;
    group_rate = 0;
    config_rate = 0;
    inject_rate = 0;
    engine_run_rate = 0;
    clear_rate = 0;
    event_rate = 0;
  endtask

  // gate enables, re-acquire levels and restart, registered from the conditions at the last edge
  task automatic step_control();
    bit rx_next, tx_next;
    rx_next = (in_frame && !rx_in_reset() && !los) || bist_on;
    tx_next = (!(los && tx_reacquire) && !tx_in_reset()) || bist_on;
    if (!core_rst_n) begin
      en_rx = 0;
      en_tx = 0;
      rx_reacquire = 1;
      tx_reacquire = 1;
      lane_restart = 0;
      rx_restart = 0;
    end else begin
      rx_restart = rx_next && !en_rx;
      lane_restart = rx_restart || (tx_next && !en_tx);
      if (lane_restart)
        issued.delete();
      en_rx = rx_next;
      en_tx = tx_next;
      rx_reacquire = rx_in_reset() || los || lof_left != 0 || !in_frame;
      tx_reacquire = tx_in_reset() || los;
    end
  endtask

  // one word of the receive line, passed on from the first frame start after the gate opens
  longint rx_frames = 0;

  task automatic step_receive();
    bit word;
    logic [7:0] lane_byte;

    rx_phase += rx_step;
    word = rx_phase >= 64'h1_0000_0000;
    if (word)
      rx_phase -= 64'h1_0000_0000;

    if (!en_rx || !rst_rx_n || !core_rst_n)
      rx_feed = 0;

    if (!word) begin
      rx_valid = 0;
      rx_sof = 0;
      return;
    end

    // the upstream concatenation follows GROUPS at each frame start, now and then or for a whole phase wrongly
    if (line_row == 0 && line_col == 0 && line_k == 0) begin
      for (int slot = 4; slot < 12; slot++)
        concat[slot] = group_on(slot % 4) ^ member_wrong[slot] ^ chance(member_error_rate);
      if (en_rx && rst_rx_n && core_rst_n && !lane_restart)
        rx_feed = 1;
    end

    lane_byte = line_byte(line_row, line_col, line_k);
    rx_valid = rx_feed;
    rx_sof = rx_feed && line_row == 0 && line_col == 0 && line_k == 0;
    rx_frames += rx_sof;
    rx_row = 4'(line_row);
    rx_col = 7'(line_col);
    rx_k = 4'(line_k);
    rx_data = {24'($urandom), lane_byte};

    if (++line_k == 12) begin
      line_k = 0;
      if (++line_col == 90) begin
        line_col = 0;
        if (++line_row == 9)
          line_row = 0;
      end
    end
  endtask

  // transmit issue, restarting at A1 after a reset or a stopped clock
  longint tx_frames = 0;

  task automatic step_transmit();
    bit word;

    tx_valid = 0;
    tx_sof = 0;
    if (!en_tx || !rst_tx_n || !core_rst_n) begin
      tx_started = 0;
      tx_wait = 8;
      return;
    end
    if (!tx_started) begin
      if (tx_wait > 0) begin
        tx_wait--;
        return;
      end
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
    if (overflow_run && !lane_restart)
      issued.push_back({tx_row, tx_col, tx_k});
    tx_sof = tx_row_now == 0 && tx_col_now == 0 && tx_k_now == 0;

    // engine commands: none in a frame that starts with injection off, else new ones during rows 0 to 2
    if (tx_sof) begin
      tx_frames++;
      frame_inject = chance(inject_rate);
      engine_word = pick(0, 3 * ROW_WORDS - 1);
      if (!frame_inject) begin
        eng_op = 0;
        eng_delta = 0;
        eng_running = 0;
      end
    end
    if (frame_inject && tx_row_now < 3 && tx_row_now * ROW_WORDS + tx_col_now * 12 + tx_k_now == engine_word)
      new_commands();

    if (++tx_k_now == 12) begin
      tx_k_now = 0;
      if (++tx_col_now == 90) begin
        tx_col_now = 0;
        if (++tx_row_now == 9)
          tx_row_now = 0;
      end
    end
  endtask

  // what the traffic reached, from the reference's ports
  longint rx_events [5];
  longint overflows = 0;
  longint overflow_amount = 0;
  longint underflows = 0;
  longint tx_adjustments = 0;
  longint held_events = 0;
  longint slip_events = 0;
  longint rx_state_seen [3];
  longint tx_running_seen = 0;
  longint sts12_cycles = 0;

  always @(posedge clk)
    if (core_rst_n) begin
      if (reference_ev_rx_valid) begin
        if (reference_ev_rx_index == 8'd247) begin
          overflows++;
          overflow_amount += reference_ev_rx_amount;
        end else begin
          rx_events[reference_ev_rx_index % 5]++;
        end
      end
      if (reference_ev_tx_valid && reference_ev_tx_index == 8'd247)
        underflows++;
      else if (reference_ev_tx_valid)
        tx_adjustments++;
      held_events += reference_held_event;
      slip_events += reference_slip_event;
      if (rst_rx_n && reference_status_rx[11:10] != 2'd3)
        rx_state_seen[reference_status_rx[11:10]]++;
      if (rst_tx_n && !reference_status_tx[16])
        tx_running_seen++;
      sts12_cycles += sts12;
    end

  // slot cases behind the gates' enable terms, from the reference's registers: a slot leaving NORM with its B3
  // count or flags set, leaving RUN with a B3 offset, a pending command dropped by re-acquire, a member's
  // concatenation count at its limit, and held and slip flags cleared
  longint b3_cleared = 0;
  longint offset_cleared = 0;
  longint pending_dropped = 0;
  longint concat_limit = 0;
  longint held_cleared = 0;
  longint slip_cleared = 0;
  longint group_changes = 0;
  logic [23:0] last_state = 0;
  logic [83:0] last_count = 0;
  logic [11:0] last_ok = 0;
  logic [23:0] last_phase = 0;
  logic [95:0] last_offset = 0;
  logic [11:0] last_pending = 0;
  logic [11:0] last_held = 0;
  logic [11:0] last_slip = 0;
  logic [15:0] last_groups = 0;

  wire [11:0] reference_b3_parity_ok = u_reference.u_b3.parity_ok_q;
  wire [11:0] reference_b3_previous_ok = u_reference.u_b3.previous_ok_q;

  always @(negedge clk) begin
    for (int slot = 0; slot < 12; slot++) begin
      if (last_state[2 * slot +: 2] == 2'd0 && u_reference.u_interp.state_q[2 * slot +: 2] != 2'd0
          && (last_count[7 * slot +: 7] != 0 || last_ok[slot]))
        b3_cleared++;
      if (last_phase[2 * slot +: 2] == 2'd3 && u_reference.u_gen.phase_q[2 * slot +: 2] != 2'd3
          && last_offset[8 * slot +: 8] != 0)
        offset_cleared++;
      if (last_pending[slot] && !u_reference.u_gen.pend_valid_q[slot] && u_reference.u_gen.phase_q[2 * slot +: 2] == 2'd0)
        pending_dropped++;
      if (slot >= 4 && u_reference.u_interp.concat_q[3 * (slot - 4) +: 3] == 3'd7)
        concat_limit++;
      if (last_held[slot] && !u_reference.u_gen.held_q[slot])
        held_cleared++;
      if (last_slip[slot] && !u_reference.u_gen.slip_q[slot])
        slip_cleared++;
    end
    group_changes += $countones(groups ^ last_groups);
    last_state = u_reference.u_interp.state_q;
    last_count = u_reference.u_b3.count_q;
    last_ok = reference_b3_parity_ok | reference_b3_previous_ok;
    last_phase = u_reference.u_gen.phase_q;
    last_offset = u_reference.u_gen.b3_offset_q;
    last_pending = u_reference.u_gen.pend_valid_q;
    last_held = u_reference.u_gen.held_q;
    last_slip = u_reference.u_gen.slip_q;
    last_groups = groups;
  end

  function automatic bit gate_used(input string name, input longint closed, input longint opened,
                                   input bit [11:0] ever_open);
    longint total;
    total = closed + opened;
    $display("%s gates: closed at %0d and open at %0d slot edges (%0d%% open), %0d of 12 opened",
             name, closed, opened, total == 0 ? 0 : 100 * opened / total, $countones(ever_open));
    return total != 0 && 100 * opened <= OPEN_PERCENT_LIMIT * total && ever_open == 12'hFFF;
  endfunction

  initial begin
    int cycles, seed, cycle;
    bit exercised;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = CYCLES_DEFAULT;
    if (!$value$plusargs("seed=%d", seed))
      seed = SEED_DEFAULT;
    void'($urandom(seed));

    // action weights of the quiet, moving, hostile and steady slot profiles:
    // steady, inc, dec, NDF, new pointer, invalid, AIS, NDF invalid, near codes
    weights[0] = '{90, 3, 3, 1, 0, 1, 0, 0, 2};
    weights[1] = '{40, 20, 20, 6, 3, 3, 1, 1, 6};
    weights[2] = '{30, 8, 8, 6, 10, 15, 10, 8, 5};
    weights[3] = '{1, 0, 0, 0, 0, 0, 0, 0, 0};

    for (int slot = 0; slot < 12; slot++) begin
      up_pointer[slot] = pick(0, POINTER_MAX);
      up_spe_pointer[slot] = up_pointer[slot];
      run_kind[slot] = STEADY;
      run_left[slot] = 0;
      action[slot] = STEADY;
      ais_on[slot] = 0;
      concat[slot] = 0;
      member_wrong[slot] = 0;
      h2_byte[slot] = 0;
      parity[slot] = 0;
      last_parity[slot] = 0;
      after_j1[slot] = 0;
      have_j1[slot] = 0;
    end
    for (int kind = 0; kind < EVENT_KINDS; kind++)
      event_count[kind] = 0;
    for (int index = 0; index < 5; index++)
      rx_events[index] = 0;
    for (int state = 0; state < 3; state++)
      rx_state_seen[state] = 0;
    new_phase();
    if ($test$plusargs("overflow"))
      overflow_settings();
    lose_frame(FRAME_CYCLES);

    // chip reset held from power-up, with the clocks running
    repeat (12) @(negedge clk);
    core_rst_n = 1;
    rx_reset_left = 3;
    tx_reset_left = 3;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
      if (overflow_run) begin
        check_traffic(cycle);
        next_overflow_step(cycle);
      end
      if (mismatches > 0 || overflow_step == 5)
        break;

      if (--phase_left <= 0)
        new_phase();
      step_control();
      step_resets();
      step_event();
      step_configuration();
      if (overflow_run)
        status_k = 4'(cycle % 12);
      step_receive();
      step_transmit();
    end

    exercised = 1;
    if (!overflow_run)
      exercised &= gate_used("generator slot", gen_closed, gen_opened, gen_ever_open);

    $display("%0d cycles in %0d phases (%0d in STS-12), %0d receive frames passed on, %0d transmit frames",
             cycle, phases, sts12_cycles, rx_frames, tx_frames);
    $display("disturbances: %0d receive resets, %0d transmit resets, %0d both, %0d chip resets, %0d mode changes, %0d LOS, %0d OOF, %0d BIST runs",
             event_count[RX_RESET], event_count[TX_RESET], event_count[BOTH_RESETS], event_count[CHIP_RESET],
             event_count[MODE_CHANGE], event_count[LOS], event_count[OOF], event_count[BIST]);
    $display("receive events: %0d B3, %0d increments, %0d decrements, %0d NDF, %0d overflows",
             rx_events[0], rx_events[1], rx_events[2], rx_events[3], overflows);
    $display("transmit: %0d adjustments, %0d held, %0d slips, %0d underflows; status cycles NORM %0d AIS %0d LOP %0d, running %0d",
             tx_adjustments, held_events, slip_events, underflows, rx_state_seen[0], rx_state_seen[1],
             rx_state_seen[2], tx_running_seen);
    $display("slot cases: %0d B3 clears, %0d B3 offset clears, %0d pending commands dropped, %0d cycles at the concatenation limit, %0d held and %0d slip clears, %0d GROUPS bit changes",
             b3_cleared, offset_cleared, pending_dropped, concat_limit, held_cleared, slip_cleared, group_changes);
    $display("%0d draws checked, %0d out of range", draws, draws_outside);
    $display("%0d mismatches", mismatches);

    if (overflow_run) begin
      $display("overflow run: %0d overflows in %0d events, %0d underflows and %0d slip pulses at the ports",
               overflow_amount, overflows, underflows, slip_events);
      for (int slot = 0; slot < 12; slot++)
        $display("slot %0d: %0d SPE bytes checked, %0d after the re-acquire, %0d turns to path AIS, %0d starts with NDF, slip %0b, re-acquire %0b",
                 slot, spe_bytes[slot], resumed_bytes[slot], ais_starts[slot], spe_starts[slot], slip_seen[slot],
                 reacquire_seen[slot]);
      if (overflow_step != 5)
        traffic_error(cycle, $sformatf("run ended in step %0d", overflow_step));
      if (overflow_amount < 12 || slip_events != overflow_amount || underflows != 0)
        traffic_error(cycle, "overflow, underflow and slip counts at the ports disagree");
      for (int slot = 0; slot < 12; slot++)
        if (!slip_seen[slot] || !reacquire_seen[slot] || resumed_bytes[slot] < CHECKED_FRAMES * 700)
          traffic_error(cycle, $sformatf("slot %0d without slip, re-acquire or traffic after it", slot));
      $display("%0d traffic errors", traffic_errors);
      exercised &= traffic_errors == 0;
    end else if (mismatches == 0) begin
      exercised &= b3_cleared > 0 && offset_cleared > 0 && pending_dropped > 0 && concat_limit > 0;
      exercised &= held_cleared > 0 && slip_cleared > 0 && group_changes > 0 && overflows > 0;
      for (int kind = 0; kind < EVENT_KINDS; kind++)
        exercised &= event_count[kind] > 0;
      for (int index = 0; index < 4; index++)
        exercised &= rx_events[index] > 0;
      for (int state = 0; state < 3; state++)
        exercised &= rx_state_seen[state] > 0;
      exercised &= tx_adjustments > 0 && held_events > 0 && slip_events > 0 && tx_running_seen > 0;
      exercised &= sts12_cycles > 0 && sts12_cycles < cycles;
      if (!exercised)
        $display("the traffic left a gate or a case unexercised");
    end

    // the simulator's exit status follows $error, so a failure is raised as one
    if (mismatches > 0 || draws_outside > 0 || !exercised) begin
      $display("BENCH FAIL slot gating");
      $error("slot gating bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
