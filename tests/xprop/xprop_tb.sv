`timescale 1ns/1ps

// bound into every clock gate cell, in the RTL's kit model and in a netlist alike
module xprop_gate_probe (
    input wire GATE
);

    initial xprop_tb.gate_probes++;

    always @(posedge xprop_tb.core_clk) begin
        if (xprop_tb.checking && $isunknown(GATE)) begin
            xprop_tb.unknown("clock gate enable", $sformatf("%m"), GATE);
        end
    end

endmodule

bind sg13g2_slgcp_1 xprop_gate_probe u_xprop_probe (.GATE(GATE));

// Memories start with random known words, as silicon does, so that an unknown output points at a register
// that reset missed. The replacement store is not initialized by reset, and with +memory_x its unknown
// replace bits reach the transmitted overhead.
module xprop_memory_fill_1p #(parameter integer WORDS = 512) ();

    integer address;

    initial begin
        if (!$test$plusargs("memory_x")) begin
            for (address = 0; address < WORDS; address = address + 1) begin
                SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
            end
        end
        xprop_tb.memories++;
    end

endmodule

module xprop_memory_fill_2p #(parameter integer WORDS = 512) ();

    integer address;

    initial begin
        if (!$test$plusargs("memory_x")) begin
            for (address = 0; address < WORDS; address = address + 1) begin
                SRAM_2P_behavioral_bm_bist.mem_arr[address] = {$urandom, $urandom};
            end
        end
        xprop_tb.memories++;
    end

endmodule

bind SRAM_1P_behavioral_bm_bist xprop_memory_fill_1p #(.WORDS(2 ** P_ADDR_WIDTH)) u_xprop_fill ();
bind SRAM_2P_behavioral_bm_bist xprop_memory_fill_2p #(.WORDS(P_ADDR_COUNT)) u_xprop_fill ();

module xprop_tb;

    localparam real CORE_PERIOD_NS = 8.695;
    localparam real LINE_PERIOD_NS = 12.860;
    localparam real RESET_NS = 100.0;
    localparam real SPI_HALF_PERIOD_NS = 40.0;
    localparam real RUN_NS = 12000.0;
    localparam integer GATES = 97;
    localparam integer MEMORIES = 8;
    localparam [31:0] ID_VALUE = 32'h504A4901;
    localparam [31:0] A1_WORD = 32'hF6F6F6F6;

    // register blocks read after reset: the control and status block, ENGINE_STATUS at its full range
    // of 24, SLOT_RX and SLOT_TX
    localparam integer BLOCKS = 4;
    localparam [14:0] BLOCK_ADDRESS [BLOCKS] = '{15'h0000, 15'h0030, 15'h0140, 15'h0180};
    localparam integer BLOCK_WORDS [BLOCKS] = '{13, 24, 48, 48};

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

    integer gate_probes = 0;
    integer memories = 0;
    integer failures = 0;
    reg checking = 1'b0;
    reg in_reset = 1'b0;
    reg frame_seen = 1'b0;
    real frame_ns = 0.0;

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

    task automatic unknown(input string what, input string where, input logic [31:0] value);
        failures++;
        if (failures <= 20 || what == "register") begin
            $display("%0.3f ns: %s unknown: %s = %b", $realtime, what, where, value);
        end
    endtask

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

    // receive bus: random words that never frame, 2 ns after rx_clk, or all zeros with +rx_zeros
    always @(posedge rx_clk) begin
        rx_data <= #2.0 $test$plusargs("rx_zeros") ? 32'd0 : $urandom;
    end

    // outputs while in reset
    always @(posedge core_clk) begin
        if (in_reset) begin
            if ($isunknown(tx_data) || tx_data != 32'd0) begin
                failures = failures + 1;
                if (failures <= 20) $display("%0.3f ns: tx_data %h in reset, 0 expected", $realtime, tx_data);
            end
            if ($isunknown(spi_miso) || spi_miso != 1'b0) begin
                failures = failures + 1;
                if (failures <= 20) $display("%0.3f ns: spi_miso %b in reset, 0 expected", $realtime, spi_miso);
            end
        end
    end

    // outputs after reset
    always @(posedge core_clk) begin
        if (checking) begin
            if ($isunknown(tx_clk)) unknown("port", "tx_clk", tx_clk);
            if ($isunknown(spi_miso)) unknown("port", "spi_miso", spi_miso);
        end
    end

    always @(negedge tx_ref_clk) begin
        if (checking) begin
            if ($isunknown(tx_data)) begin
                unknown("port", "tx_data", tx_data);
            end else if (!frame_seen && tx_data != 32'd0) begin
                frame_seen = 1'b1;
                frame_ns = $realtime;
                if (tx_data != A1_WORD) begin
                    failures = failures + 1;
                    $display("%0.3f ns: first transmit word %h, A1 word %h expected", $realtime, tx_data, A1_WORD);
                end
            end
        end
    end

    // spi read of consecutive words in mode 0
    reg [31:0] read_words [0:47];
    integer registers_read = 0;

    task spi_read(input [14:0] address, input integer count);
        integer bit_index;
        reg [15:0] header;
        begin
            header = {1'b1, address};
            spi_cs_n = 1'b0;
            #(2.0 * SPI_HALF_PERIOD_NS);
            for (bit_index = 0; bit_index < 16 + 8 + 32 * count; bit_index = bit_index + 1) begin
                spi_mosi = bit_index < 16 ? header[15 - bit_index] : 1'b0;
                #SPI_HALF_PERIOD_NS;
                spi_sclk = 1'b1;
                if (bit_index >= 24) begin
                    read_words[(bit_index - 24) / 32] = {read_words[(bit_index - 24) / 32][30:0], spi_miso};
                end
                #SPI_HALF_PERIOD_NS;
                spi_sclk = 1'b0;
            end
            #SPI_HALF_PERIOD_NS;
            spi_cs_n = 1'b1;
            #(2.0 * SPI_HALF_PERIOD_NS);
        end
    endtask

    initial begin
        if (!$test$plusargs("skip_reset")) begin
            rst_n = 1'b0;
            in_reset = 1'b1;
            #RESET_NS;
            in_reset = 1'b0;
            rst_n = 1'b1;
        end
        $display("%0.3f ns: rst_n high, %s", $realtime, $test$plusargs("skip_reset") ? "no reset applied" : "after 100 ns low");

        checking = 1'b1;
        #1000.0;
        spi_read(15'h0000, 2);
        $display("%0.3f ns: ID %h, CTRL %h", $realtime, read_words[0], read_words[1]);
        if (read_words[0] !== ID_VALUE) begin
            failures = failures + 1;
            $display("ID %h over SPI, %h expected", read_words[0], ID_VALUE);
        end
        if ($isunknown(read_words[1])) unknown("register", "CTRL", read_words[1]);

        // every register that shows status, in bursts, each bit known
        for (int block = 0; block < BLOCKS; block++) begin
            spi_read(BLOCK_ADDRESS[block], BLOCK_WORDS[block]);
            for (int word = 0; word < BLOCK_WORDS[block]; word++) begin
                registers_read++;
                if ($isunknown(read_words[word]))
                    unknown("register", $sformatf("%04h", BLOCK_ADDRESS[block] + word), read_words[word]);
            end
            if (block == 0)
                $display("%0.3f ns: STATUS %b", $realtime, read_words[3]);
        end

        if ($realtime < RUN_NS) #(RUN_NS - $realtime);

        if (gate_probes != GATES) begin
            failures = failures + 1;
            $display("%0d clock gates probed, %0d expected", gate_probes, GATES);
        end
        if (memories != MEMORIES) begin
            failures = failures + 1;
            $display("%0d memories found, %0d expected", memories, MEMORIES);
        end
        if (frame_seen) begin
            $display("transmit frame from %0.1f ns", frame_ns);
        end else begin
            $display("no transmit frame by %0.1f ns", $realtime);
        end
        if (failures > 20) begin
            $display("%0d more failures not shown", failures - 20);
        end
        if (registers_read != 133) begin
            failures = failures + 1;
            $display("%0d registers read, 133 expected", registers_read);
        end
        if (failures == 0) begin
            $display("XPROP PASS: %0d clock gate enables and tx_clk, spi_miso, tx_data known for %0.1f us after reset, %0d registers read known, receive bus %s",
                     gate_probes, ($realtime - RESET_NS) / 1000.0, registers_read,
                     $test$plusargs("rx_zeros") ? "all zeros" : "random");
        end else begin
            $error("XPROP FAIL: %0d checks failed", failures);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(RUN_NS + 1.0e6);
        $error("XPROP FAIL: watchdog at %0.1f ns", $realtime);
        $finish;
    end

endmodule
