`timescale 1ns/1ps
module fifo_gating_tb;

  localparam int SEED_DEFAULT = 1;
  localparam int PHASES_DEFAULT = 200;
  localparam int OPEN_PERCENT_LIMIT = 95;
  localparam real WRITE_PERIOD = 12.860;
  localparam real READ_PERIOD = 8.695;
  localparam real DRIFT_LIMIT = 0.003;

  // disturbances
  localparam int PATH_RESET = 0;
  localparam int WRITE_RESET = 1;
  localparam int READ_RESET = 2;
  localparam int CHIP_RESET = 3;
  localparam int MODE_CHANGE = 4;
  localparam int CLOCK_STOP = 5;
  localparam int DATA_IDLE = 6;
  localparam int TEST_ENABLE = 7;
  localparam int EVENT_KINDS = 8;

  // clocks, with a slow random walk on each period
  logic wclk = 0;
  logic rclk = 0;
  real write_period = WRITE_PERIOD;
  real read_period = READ_PERIOD;
  real write_drift = 0.0;
  real read_drift = 0.0;
  real drift_step = 0.0;
  int write_stops = 0;

  function automatic real walk(input real drift);
    drift += drift_step * (int'($urandom_range(0, 2000)) - 1000) / 1000.0;
    if (drift > DRIFT_LIMIT)
      drift = DRIFT_LIMIT;
    if (drift < -DRIFT_LIMIT)
      drift = -DRIFT_LIMIT;
    return drift;
  endfunction

  // a stopped line clock stops low
  always begin
    #(write_period * (1.0 + write_drift) / 2.0);
    if (wclk || write_stops == 0)
      wclk = !wclk;
    if (wclk)
      write_drift = walk(write_drift);
  end

  always begin
    #(read_period * (1.0 + read_drift) / 2.0);
    rclk = !rclk;
    if (rclk)
      read_drift = walk(read_drift);
  end

  // resets, asserted at any instant and released by each domain's synchronizer; each is held while any
  // disturbance that asks for it lasts
  int chip_holds = 1;
  int path_holds = 0;
  int write_holds = 0;
  int read_holds = 0;
  wire core_rst_n;
  wire wrst_n;
  wire rrst_n;
  wire chip_reset_n = chip_holds == 0;
  wire write_reset_n = chip_reset_n && path_holds == 0 && write_holds == 0;
  wire read_reset_n = chip_reset_n && path_holds == 0 && read_holds == 0;

  reset_sync u_core_reset (.clk(rclk), .rst_n_in(chip_reset_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  reset_sync u_write_reset (.clk(wclk), .rst_n_in(write_reset_n), .test_mode(1'b0), .rst_n_out(wrst_n));
  reset_sync u_read_reset (.clk(rclk), .rst_n_in(read_reset_n), .test_mode(1'b0), .rst_n_out(rrst_n));

  // upper clocks as the chip makes them: bits 31:8 stop in STS-12 on both sides
  logic sts12 = 0;
  int test_holds = 0;
  wire test_en = test_holds != 0;
  logic en_aon_upper;
  wire en_rxclk_upper;
  wire wclk_upper;
  wire rclk_upper;

  always @(posedge rclk or negedge core_rst_n)
    if (!core_rst_n)
      en_aon_upper <= 1'b0;
    else
      en_aon_upper <= !sts12;

  sync_cell #(.WIDTH(1)) u_upper_sync (.clk(wclk), .rst_n(wrst_n), .d(!sts12), .q(en_rxclk_upper));

  clock_gate u_cg_rxclk_upper (.clk(wclk), .en(en_rxclk_upper), .test_en(test_en), .gclk(wclk_upper));
  clock_gate u_cg_aon_upper (.clk(rclk), .en(en_aon_upper | !core_rst_n), .test_en(test_en), .gclk(rclk_upper));

  // line data, changed on the falling edge
  logic [31:0] rx_data = 0;
  int idle_holds = 0;

  always @(negedge wclk)
    rx_data <= idle_holds != 0 ? 32'd0 : $urandom;

  // the two copies
  wire gated_rxf_valid;
  wire [31:0] gated_rxf_data;
  wire gated_rxf_idle;
  wire reference_rxf_valid;
  wire [31:0] reference_rxf_data;
  wire reference_rxf_idle;

  rx_fifo u_gated (
    .wclk      (wclk),
    .wclk_upper(wclk_upper),
    .wrst_n    (wrst_n),
    .upper_on  (en_rxclk_upper),
    .rx_data   (rx_data),
    .rclk      (rclk),
    .rclk_upper(rclk_upper),
    .rrst_n    (rrst_n),
    .test_en   (test_en),
    .rxf_valid (gated_rxf_valid),
    .rxf_data  (gated_rxf_data),
    .rxf_idle  (gated_rxf_idle)
  );

  rx_fifo u_reference (
    .wclk      (wclk),
    .wclk_upper(wclk_upper),
    .wrst_n    (wrst_n),
    .upper_on  (en_rxclk_upper),
    .rx_data   (rx_data),
    .rclk      (rclk),
    .rclk_upper(rclk_upper),
    .rrst_n    (rrst_n),
    .test_en   (test_en),
    .rxf_valid (reference_rxf_valid),
    .rxf_data  (reference_rxf_data),
    .rxf_idle  (reference_rxf_idle)
  );

  // store gates: held open in the reference, watched in the gated copy
  // The reference's gates are opened by forcing their output to the line clock. Their enable is a plain net
  // that the simulator joins to group_write, the storage's own load condition, so a force on it would change
  // what the reference writes.
  wire [3:0] gate_open;
  wire [3:0] gate_open_upper;
  wire [127:0] gated_store_lower;
  wire [127:0] reference_store_lower;
  wire [383:0] gated_store_upper;
  wire [383:0] reference_store_upper;

  for (genvar group = 0; group < 4; group++) begin : g_group
    initial begin
      force u_reference.g_group[group].u_cg_store.gclk = wclk;
      force u_reference.g_group[group].u_cg_store_upper.gclk = wclk_upper;
    end

    assign gate_open[group] = u_gated.g_group[group].u_cg_store.en;
    assign gate_open_upper[group] = u_gated.g_group[group].u_cg_store_upper.en;

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      localparam int INDEX = 4 * group + entry;
      assign gated_store_lower[8 * INDEX +: 8] = u_gated.g_group[group].store_lower[entry];
      assign reference_store_lower[8 * INDEX +: 8] = u_reference.g_group[group].store_lower[entry];
      assign gated_store_upper[24 * INDEX +: 24] = u_gated.g_group[group].store_upper[entry];
      assign reference_store_upper[24 * INDEX +: 24] = u_reference.g_group[group].store_upper[entry];
    end
  end

  // comparison at every edge of each clock, of the state that edge leaves behind
  longint write_cycle = 0;
  longint read_cycle = 0;
  int mismatches = 0;

  task automatic compare(input string clock_name, input longint cycle, input string name,
                         input logic [383:0] gated, input logic [383:0] reference);
    if (gated !== reference && mismatches == 0) begin
      mismatches++;
      $display("mismatch at cycle %0d: %s, %s gated %0h, reference %0h", cycle, clock_name, name, gated, reference);
    end
  endtask

`define CHECK(path) compare(clock_name, cycle, `"path`", 384'(u_gated.path), 384'(u_reference.path))

  task automatic check_state(input string clock_name, input longint cycle);
    compare(clock_name, cycle, "rxf_valid rxf_idle", 384'({gated_rxf_valid, gated_rxf_idle}),
            384'({reference_rxf_valid, reference_rxf_idle}));
    compare(clock_name, cycle, "rxf_data", 384'(gated_rxf_data), 384'(reference_rxf_data));
    if (gated_store_lower !== reference_store_lower || gated_store_upper !== reference_store_upper)
      for (int index = 0; index < 16; index++) begin
        compare(clock_name, cycle, $sformatf("store entry %0d bits 7:0", index),
                384'(gated_store_lower[8 * index +: 8]), 384'(reference_store_lower[8 * index +: 8]));
        compare(clock_name, cycle, $sformatf("store entry %0d bits 31:8", index),
                384'(gated_store_upper[24 * index +: 24]), 384'(reference_store_upper[24 * index +: 24]));
      end
    `CHECK(capture_lower);
    `CHECK(capture_upper);
    `CHECK(capture_valid);
    `CHECK(settle);
    `CHECK(upper_loaded);
    `CHECK(write_bin);
    `CHECK(write_gray);
    `CHECK(read_gray_sync);
    `CHECK(read_ready_sync);
    `CHECK(write_enable);
    `CHECK(read_bin);
    `CHECK(read_gray);
    `CHECK(read_ready);
    `CHECK(write_gray_sync);
    `CHECK(data_lower);
    `CHECK(data_upper);
    `CHECK(idle_count);
  endtask

  always @(posedge wclk) begin
    #0.010;
    check_state("rx_clk", write_cycle);
    write_cycle++;
  end

  always @(posedge rclk) begin
    #0.010;
    check_state("read clock", read_cycle);
    read_cycle++;
  end

  // gate use, sampled at each edge of the gate's own clock before the registers move
  longint closed [8];
  longint opened [8];
  longint write_cycles_counted = 0;

  always @(posedge wclk)
    if (wrst_n && !test_en) begin
      write_cycles_counted++;
      for (int group = 0; group < 4; group++)
        if (gate_open[group] === 1'b1)
          opened[group]++;
        else
          closed[group]++;
    end

  always @(posedge wclk_upper)
    if (wrst_n && !test_en)
      for (int group = 0; group < 4; group++)
        if (gate_open_upper[group] === 1'b1)
          opened[4 + group]++;
        else
          closed[4 + group]++;

  // what the traffic reached, from the reference
  longint writes = 0;
  longint full_cycles = 0;
  longint empty_reads = 0;
  longint idle_cycles = 0;
  longint reads = 0;
  longint sts12_writes = 0;
  longint write_after_reset = 0;
  longint read_after_reset = 0;
  bit write_first = 0;
  bit read_first = 0;

  always @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      write_first = 1;
    end else begin
      if (u_reference.write_enable === 1'b1) begin
        writes++;
        sts12_writes += sts12;
        write_after_reset += write_first;
        write_first = 0;
      end
      if (u_reference.capture_valid && u_reference.read_ready_sync && u_reference.full)
        full_cycles++;
    end

  always @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      read_first = 1;
    end else begin
      if (u_reference.empty === 1'b1) begin
        empty_reads++;
      end else begin
        reads++;
        read_after_reset += read_first;
        read_first = 0;
      end
      idle_cycles += reference_rxf_idle;
    end

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic bit chance(input int per_mille);
    return $urandom_range(0, 999) < per_mille;
  endfunction

  // clock ratio of a phase: 115 MHz against 77.76 MHz first and most often
  int event_count [EVENT_KINDS];
  int ratio_count [6];

  task automatic new_phase(input int phase);
    int kind;
    int ppm;
    kind = phase < 4 ? 0 : pick(0, 9);
    if (kind > 5)
      kind = 0;
    ratio_count[kind]++;
    ppm = phase < 4 ? 0 : pick(-300, 300);
    write_period = WRITE_PERIOD / (1.0 + ppm * 1.0e-6);
    case (kind)
      0: read_period = READ_PERIOD;
      1: read_period = 6.430 + 0.001 * pick(0, 2000);
      2: read_period = WRITE_PERIOD * (1.0 + 1.0e-6 * pick(-400, 400));
      3: read_period = 13.0 + 0.001 * pick(0, 12000);
      4: read_period = 2.0 * WRITE_PERIOD;
      default: read_period = 9.0 + 0.001 * pick(0, 3800);
    endcase
    drift_step = chance(300) ? 0.0 : 1.0e-6 * pick(1, 50);
  endtask

  // one disturbance, started at a random instant within the next read cycle
  task automatic disturb(input int kind);
    event_count[kind]++;
    #(0.001 * pick(0, int'(read_period * 1000.0)));
    case (kind)
      PATH_RESET: begin
        path_holds++;
        repeat (chance(300) ? 16 : pick(16, 200)) @(posedge rclk);
        #(0.001 * pick(0, 4000));
        path_holds--;
      end
      WRITE_RESET: begin
        write_holds++;
        #(0.001 * pick(1, 200000));
        write_holds--;
      end
      READ_RESET: begin
        read_holds++;
        #(0.001 * pick(1, 200000));
        read_holds--;
      end
      CHIP_RESET: begin
        chip_holds++;
        #(100.0 + 0.001 * pick(0, 300000));
        chip_holds--;
      end
      // the mode is seen for one core cycle before both path resets take hold, as in the chip
      MODE_CHANGE: begin
        sts12 = !sts12;
        @(posedge rclk);
        #0.1;
        path_holds++;
        repeat (16) @(posedge rclk);
        #0.1;
        path_holds--;
      end
      CLOCK_STOP: begin
        write_stops++;
        if (chance(500))
          #(0.001 * pick(1, 100000));
        else
          #(0.001 * pick(3000000, 12000000));
        write_stops--;
      end
      DATA_IDLE: begin
        idle_holds++;
        #(0.001 * pick(10000, 2000000));
        idle_holds--;
      end
      default: begin
        test_holds++;
        #(0.001 * pick(10000, 300000));
        test_holds--;
      end
    endcase
  endtask

  function automatic bit gate_used(input int gate);
    longint total;
    string name;
    total = closed[gate] + opened[gate];
    name = gate < 4 ? $sformatf("g_group[%0d].u_cg_store", gate) : $sformatf("g_group[%0d].u_cg_store_upper", gate - 4);
    $display("%s: closed at %0d and open at %0d edges (%0d%% open, %0d%% of %0d rx_clk cycles)", name,
             closed[gate], opened[gate], total == 0 ? 0 : 100 * opened[gate] / total,
             write_cycles_counted == 0 ? 0 : 100 * opened[gate] / write_cycles_counted, write_cycles_counted);
    return closed[gate] > 0 && opened[gate] > 0 && 100 * opened[gate] <= OPEN_PERCENT_LIMIT * write_cycles_counted
           && 100 * opened[gate] <= OPEN_PERCENT_LIMIT * total;
  endfunction

  initial begin
    int phases, seed, phase;
    bit exercised;

    if (!$value$plusargs("phases=%d", phases))
      phases = PHASES_DEFAULT;
    if (!$value$plusargs("seed=%d", seed))
      seed = SEED_DEFAULT;
    void'($urandom(seed));
    for (int gate = 0; gate < 8; gate++) begin
      closed[gate] = 0;
      opened[gate] = 0;
    end
    for (int kind = 0; kind < EVENT_KINDS; kind++)
      event_count[kind] = 0;
    for (int kind = 0; kind < 6; kind++)
      ratio_count[kind] = 0;

    // chip reset from power-up, with the clocks running
    #200;
    chip_holds = 0;

    for (phase = 0; phase < phases && mismatches == 0; phase++) begin
      new_phase(phase);
      for (int cycle = 0; cycle < 20000 && mismatches == 0; cycle++) begin
        @(negedge rclk);
        if (phase >= 2 && chance(3))
          fork
            disturb(pick(0, EVENT_KINDS - 1));
          join_none
      end
    end
    wait fork;
    repeat (100) @(negedge rclk);

    exercised = 1;
    for (int gate = 0; gate < 8; gate++)
      exercised &= gate_used(gate);

    $display("%0d rx_clk and %0d read clock cycles in %0d phases (%0d at 115 MHz, %0d near 2x, %0d near 1x, %0d slower, %0d at 1/2, %0d 9 to 13 ns)",
             write_cycle, read_cycle, phase, ratio_count[0], ratio_count[1], ratio_count[2], ratio_count[3],
             ratio_count[4], ratio_count[5]);
    $display("disturbances: %0d path resets, %0d write resets, %0d read resets, %0d chip resets, %0d mode changes, %0d clock stops, %0d idle data, %0d test enables",
             event_count[PATH_RESET], event_count[WRITE_RESET], event_count[READ_RESET], event_count[CHIP_RESET],
             event_count[MODE_CHANGE], event_count[CLOCK_STOP], event_count[DATA_IDLE], event_count[TEST_ENABLE]);
    $display("traffic: %0d writes (%0d in STS-12, %0d first after reset), %0d full cycles, %0d reads (%0d first after reset), %0d empty, %0d idle",
             writes, sts12_writes, write_after_reset, full_cycles, reads, read_after_reset, empty_reads, idle_cycles);
    $display("%0d mismatches", mismatches);

    if (mismatches == 0) begin
      exercised &= writes > 0 && sts12_writes > 0 && write_after_reset > 0 && full_cycles > 0;
      exercised &= reads > 0 && read_after_reset > 0 && empty_reads > 0 && idle_cycles > 0;
      for (int kind = 0; kind < EVENT_KINDS; kind++)
        exercised &= event_count[kind] > 0;
      for (int kind = 0; kind < 6; kind++)
        exercised &= ratio_count[kind] > 0;
      if (!exercised)
        $display("the traffic left a gate or a case unexercised");
    end

    // the simulator's exit status follows $error, so a failure is raised as one
    if (mismatches > 0 || !exercised) begin
      $display("BENCH FAIL fifo gating");
      $error("fifo gating bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
