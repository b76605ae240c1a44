`timescale 1ns/1ps

// BIST accesses of every macro port, bound into the macro models
module bist_access_probe (
    input wire clock_a,
    input wire enable_a,
    input wire select_a,
    input wire write_a,
    input wire read_a,
    input wire clock_b,
    input wire enable_b,
    input wire select_b,
    input wire write_b,
    input wire read_b
);

    integer macro;

    initial begin
        macro = bist_netlist_tb.macro_of($sformatf("%m"));
        if (macro < 0) begin
            $display("BIST FAIL: macro %m is not in the BIST_SEL table");
            bist_netlist_tb.failures++;
        end else begin
            bist_netlist_tb.probes[macro]++;
        end
    end

    always @(posedge clock_a) begin
        if (macro >= 0 && enable_a === 1'b1 && select_a === 1'b1 && (write_a === 1'b1 || read_a === 1'b1)) begin
            bist_netlist_tb.accesses[macro]++;
        end
    end

    always @(posedge clock_b) begin
        if (macro >= 0 && enable_b === 1'b1 && select_b === 1'b1 && (write_b === 1'b1 || read_b === 1'b1)) begin
            bist_netlist_tb.accesses[macro]++;
        end
    end

endmodule

bind RM_IHPSG13_2P_512x16_c2_bm_bist bist_access_probe u_bist_probe (
    .clock_a(A_BIST_CLK), .enable_a(A_BIST_EN), .select_a(A_BIST_MEN), .write_a(A_BIST_WEN), .read_a(A_BIST_REN),
    .clock_b(B_BIST_CLK), .enable_b(B_BIST_EN), .select_b(B_BIST_MEN), .write_b(B_BIST_WEN), .read_b(B_BIST_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_access_probe u_bist_probe (
    .clock_a(A_BIST_CLK), .enable_a(A_BIST_EN), .select_a(A_BIST_MEN), .write_a(A_BIST_WEN), .read_a(A_BIST_REN),
    .clock_b(B_BIST_CLK), .enable_b(B_BIST_EN), .select_b(B_BIST_MEN), .write_b(B_BIST_WEN), .read_b(B_BIST_REN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_access_probe u_bist_probe (
    .clock_a(A_BIST_CLK), .enable_a(A_BIST_EN), .select_a(A_BIST_MEN), .write_a(A_BIST_WEN), .read_a(A_BIST_REN),
    .clock_b(1'b0), .enable_b(1'b0), .select_b(1'b0), .write_b(1'b0), .read_b(1'b0));
bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_access_probe u_bist_probe (
    .clock_a(A_BIST_CLK), .enable_a(A_BIST_EN), .select_a(A_BIST_MEN), .write_a(A_BIST_WEN), .read_a(A_BIST_REN),
    .clock_b(1'b0), .enable_b(1'b0), .select_b(1'b0), .write_b(1'b0), .read_b(1'b0));

module bist_netlist_tb;

    localparam real CORE_PERIOD_NS = 8.695;
    localparam real LINE_PERIOD_NS = 12.860;
    localparam real RESET_NS = 100.0;
    localparam real SPI_HALF_PERIOD_NS = 40.0;
    localparam real WATCHDOG_NS = 2.0e6;
    localparam integer MACROS = 8;

    localparam [14:0] REG_ID = 15'h0000;
    localparam [14:0] REG_CTRL = 15'h0001;
    localparam [14:0] REG_CMD = 15'h0002;
    localparam [14:0] REG_STATUS = 15'h0003;
    localparam [14:0] REG_BIST_SEL = 15'h000A;
    localparam [14:0] REG_BIST_RESULT = 15'h000B;

    localparam [31:0] ID_VALUE = 32'h504A4901;

    // both soft resets held; capture, injection and counting off
    localparam [31:0] CTRL_BIST = 32'h0000000C;
    localparam [31:0] CMD_BIST_START = 32'h00000004;

    localparam integer STATUS_CLEAR_BUSY = 6;
    localparam integer STATUS_BIST_BUSY = 7;
    localparam integer STATUS_BIST_REFUSED = 8;
    localparam integer STATUS_RX_IN_RESET = 9;
    localparam integer STATUS_TX_IN_RESET = 10;

    // BIST_SEL bit order, with each macro's words
    string macro_names [MACROS] = '{"u_lane0.u_es", "u_lane1.u_es", "u_lane2.u_es", "u_lane3.u_es",
                                    "u_tx_toh.u_replace", "u_rx_toh.u_capture", "u_seq.u_table", "u_cnt.u_store"};
    integer macro_words [MACROS] = '{512, 512, 512, 512, 512, 512, 256, 256};

    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_ref_clk = 1'b0;
    reg rst_n = 1'b1;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [31:0] rx_data = 32'd0;
    reg spi_sclk = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;
    wire [31:0] tx_data;
    wire tx_clk;
    wire spi_miso;

    integer probes [MACROS] = '{default: 0};
    integer accesses [MACROS] = '{default: 0};
    integer failures = 0;
    bit status_noted = 1'b0;

    pji_chip dut (
        .rx_data(rx_data),
        .rx_clk(rx_clk),
        .tx_data(tx_data),
        .tx_ref_clk(tx_ref_clk),
        .tx_clk(tx_clk),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .core_clk(core_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en)
    );

    function automatic bit contains(input string text, input string part);
        for (int start = 0; start + part.len() <= text.len(); start++) begin
            if (text.substr(start, start + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic integer macro_of(input string path);
        for (int macro = 0; macro < MACROS; macro++) begin
            if (contains(path, {macro_names[macro], ".u_mem"})) begin
                return macro;
            end
        end
        return -1;
    endfunction

    function automatic string padded(input string text, input integer width);
        string result;
        result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    function automatic void fail(input string reason);
        failures++;
        $display("%0.1f ns: %s", $realtime, reason);
    endfunction

    // clocks, out of phase from the start
    initial begin
        #1.3;
        forever #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
    end

    initial begin
        #4.1;
        forever #(LINE_PERIOD_NS / 2.0) rx_clk = !rx_clk;
    end

    initial begin
        #7.7;
        forever #(LINE_PERIOD_NS / 2.0) tx_ref_clk = !tx_ref_clk;
    end

    // spi mode 0, most significant bit first
    task automatic spi_access(input bit read, input [14:0] address, input [31:0] write_data, output [31:0] read_data);
        logic [55:0] out_bits;
        integer count;
        out_bits = read ? {1'b1, address, 40'd0} : {1'b0, address, write_data, 8'd0};
        count = read ? 56 : 48;
        read_data = 32'd0;
        spi_cs_n = 1'b0;
        #(2.0 * SPI_HALF_PERIOD_NS);
        for (int position = 0; position < count; position++) begin
            spi_mosi = out_bits[55 - position];
            #SPI_HALF_PERIOD_NS;
            spi_sclk = 1'b1;
            if (position >= 24) begin
                read_data = {read_data[30:0], spi_miso};
            end
            #SPI_HALF_PERIOD_NS;
            spi_sclk = 1'b0;
        end
        #SPI_HALF_PERIOD_NS;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(3.0 * SPI_HALF_PERIOD_NS);
    endtask

    task automatic spi_write(input [14:0] address, input [31:0] data);
        logic [31:0] ignored;
        spi_access(1'b0, address, data, ignored);
    endtask

    task automatic spi_read(input [14:0] address, output [31:0] data);
        spi_access(1'b1, address, 32'd0, data);
    endtask

    // poll STATUS until the masked bits match or the time runs out
    task automatic wait_status(input [31:0] mask, input [31:0] value, input real limit_ns, input string what,
                               output [31:0] status);
        real start_ns;
        start_ns = $realtime;
        forever begin
            spi_read(REG_STATUS, status);
            if ($isunknown(status & ~mask) && !status_noted) begin
                $display("%0.1f ns: note: STATUS %b, unknown bits outside those checked", $realtime, status);
                status_noted = 1'b1;
            end
            if ((status & mask) === value) begin
                return;
            end
            if ($realtime - start_ns > limit_ns) begin
                fail($sformatf("%s: STATUS %08h after %0.1f us", what, status, ($realtime - start_ns) / 1000.0));
                return;
            end
        end
    endtask

    initial begin
        logic [31:0] data, status, result;
        real start_ns, end_ns;
        integer minimum;

        rst_n = 1'b0;
        #RESET_NS;
        rst_n = 1'b1;
        #1000.0;

        spi_read(REG_ID, data);
        if (data !== ID_VALUE) begin
            fail($sformatf("ID reads %08h, %08h expected", data, ID_VALUE));
        end

        // every owner stopped, with both paths held in reset
        wait_status(32'(1) << STATUS_CLEAR_BUSY, 32'd0, 50000.0, "counter clear after reset", status);
        spi_write(REG_CTRL, CTRL_BIST);
        wait_status(32'(3) << STATUS_RX_IN_RESET, 32'(3) << STATUS_RX_IN_RESET, 20000.0, "soft resets", status);

        spi_write(REG_BIST_SEL, 32'h000000FF);
        spi_read(REG_BIST_SEL, data);
        if (data !== 32'h000000FF) begin
            fail($sformatf("BIST_SEL reads %08h after writing 000000ff", data));
        end

        spi_write(REG_CMD, CMD_BIST_START);
        start_ns = $realtime;
        spi_read(REG_STATUS, status);
        if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_REFUSED] !== 1'b0) begin
            fail($sformatf("STATUS %08h after bist_start, bist_busy 1 and bist_refused 0 expected", status));
        end
        wait_status(32'(1) << STATUS_BIST_BUSY, 32'd0, 1.5e6, "BIST run", status);
        end_ns = $realtime;

        spi_read(REG_BIST_RESULT, result);
        spi_read(REG_STATUS, status);
        if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_REFUSED] !== 1'b0) begin
            fail($sformatf("STATUS %08h after the run, bist_busy 0 and bist_refused 0 expected", status));
        end

        $display("macro  instance            words  probes  BIST accesses  done  fail  refused");
        for (int macro = 0; macro < MACROS; macro++) begin
            $display("%5d  %s  %5d  %6d  %13d     %b     %b        %b", macro, padded(macro_names[macro], 18), macro_words[macro],
                     probes[macro], accesses[macro], result[macro], result[8 + macro], result[16 + macro]);

            // every word takes ten accesses in March C-
            minimum = 10 * macro_words[macro];
            if (probes[macro] != 1) begin
                fail($sformatf("macro %0d (%s): %0d macro models found, one expected", macro, macro_names[macro],
                               probes[macro]));
            end else if (accesses[macro] < minimum) begin
                fail($sformatf("macro %0d (%s): %0d BIST accesses, at least %0d expected", macro, macro_names[macro],
                               accesses[macro], minimum));
            end
            if (result[macro] !== 1'b1 || result[8 + macro] !== 1'b0 || result[16 + macro] !== 1'b0) begin
                fail($sformatf("macro %0d (%s): done %b, fail %b, refused %b", macro, macro_names[macro],
                               result[macro], result[8 + macro], result[16 + macro]));
            end
        end
        if (result !== 32'h000000FF) begin
            fail($sformatf("BIST_RESULT %08h, 000000ff expected", result));
        end

        if (failures == 0) begin
            $display("BIST PASS: eight macros done without a fail, BIST busy for %0.1f us", (end_ns - start_ns) / 1000.0);
        end else begin
            $error("BIST FAIL: %0d checks failed", failures);
        end
        $finish;
    end

    initial begin
        #WATCHDOG_NS;
        $error("BIST FAIL: watchdog at %0.1f us", $realtime / 1000.0);
        $finish;
    end

endmodule
