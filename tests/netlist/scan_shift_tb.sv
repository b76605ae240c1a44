`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam real PERIOD_NS = 50.0;
    localparam integer WALK_BITS = 128;
    localparam integer COMPARED_BITS = 384;
    localparam integer MAX_LENGTH = 20000;

    // rising edges inside the shift cycle, whose start changes the scan inputs
    localparam real RX_EDGE_NS = 12.0;
    localparam real CORE_EDGE_NS = 25.0;
    localparam real TX_EDGE_NS = 38.0;

    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_ref_clk = 1'b0;
    reg rst_n = 1'b1;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;
    reg [31:0] rx_data = 32'd0;
    reg spi_sclk = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;
    wire [31:0] tx_data;
    wire tx_clk;
    wire spi_miso;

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

    integer length [CHAINS];
    integer shifts [CHAINS];
    integer first_known [CHAINS];
    integer compared [CHAINS];
    integer mismatches [CHAINS];
    bit stream [CHAINS][];
    integer cycle = 0;
    integer cycles_needed = 0;
    integer failures = 0;

    function automatic integer domain(input integer chain);
        return chain == 0 ? 0 : (chain == CHAINS - 1 ? 2 : 1);
    endfunction

    // each clock drops its pulse in its own pattern, so that a flip-flop clocked
    // from another chain's clock falls out of step with its neighbours
    function automatic bit pulse(input integer clock, input integer n);
        case (clock)
            0: return n % 7 != 3;
            1: return n % 11 != 6;
            default: return n % 5 != 1;
        endcase
    endfunction

    // From X the first known output marks the chain's length. From a random start (+random_start) every
    // output is known at once, and the pattern compared after exactly the netlist's length checks it.
    bit random_start = $test$plusargs("random_start");

    task automatic sample(input integer chain);
        logic out;
        integer position;
        out = tx_data[4 * chain];
        if (first_known[chain] < 0 && !$isunknown(out)) begin
            first_known[chain] = shifts[chain];
        end
        if (shifts[chain] >= length[chain] && compared[chain] < COMPARED_BITS) begin
            position = shifts[chain] - length[chain];
            compared[chain]++;
            if (out !== stream[chain][position]) begin
                mismatches[chain]++;
                if (mismatches[chain] <= 3) begin
                    $display("chain %0d: tx_data[%0d] is %b after %0d shifts, bit %0d shifted in was %b",
                             chain, 4 * chain, out, shifts[chain], position, stream[chain][position]);
                end
            end
        end
    endtask

    task automatic clock_edge(input integer clock);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (domain(chain) == clock) begin
                sample(chain);
            end
        end
        if (pulse(clock, cycle)) begin
            #1.0;
            case (clock)
                0: rx_clk = 1'b1;
                1: core_clk = 1'b1;
                default: tx_ref_clk = 1'b1;
            endcase
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (domain(chain) == clock) begin
                    shifts[chain]++;
                end
            end
            // the pulse ends before the scan inputs change again, because the core chains'
            // retiming registers take them on the falling edge
            #(PERIOD_NS / 5.0);
            case (clock)
                0: rx_clk = 1'b0;
                1: core_clk = 1'b0;
                default: tx_ref_clk = 1'b0;
            endcase
        end
    endtask

    // chain lengths from the netlist
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) begin
                $error("SCAN FAIL: no +chain_length%0d given", chain);
                $finish;
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $error("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
                $finish;
            end
            shifts[chain] = 0;
            first_known[chain] = -1;
            compared[chain] = 0;
            mismatches[chain] = 0;

            // a 0011 walk, then random bits
            stream[chain] = new[length[chain] + COMPARED_BITS];
            for (int position = 0; position < length[chain] + COMPARED_BITS; position++) begin
                stream[chain][position] = position < WALK_BITS ? position % 4 >= 2 : $urandom % 2;
            end
            if (length[chain] + COMPARED_BITS > cycles_needed) begin
                cycles_needed = length[chain] + COMPARED_BITS;
            end
        end
    end

    // scan inputs at the start of each cycle
    initial begin
        #0.1;
        forever begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                rx_data[4 * chain] = stream[chain][shifts[chain] < stream[chain].size() ? shifts[chain] : 0];
            end
            #(PERIOD_NS);
            cycle++;
        end
    end

    initial begin
        #(0.1 + RX_EDGE_NS - 1.0);
        forever begin
            fork
                clock_edge(0);
                #(PERIOD_NS);
            join
        end
    end

    initial begin
        #(0.1 + CORE_EDGE_NS - 1.0);
        forever begin
            fork
                clock_edge(1);
                #(PERIOD_NS);
            join
        end
    end

    initial begin
        #(0.1 + TX_EDGE_NS - 1.0);
        forever begin
            fork
                clock_edge(2);
                #(PERIOD_NS);
            join
        end
    end

    // end when every chain has passed its compared bits, or by the cycle limit
    initial begin
        bit done;
        #1.0;
        do begin
            #(PERIOD_NS);
            done = 1'b1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (compared[chain] < COMPARED_BITS) begin
                    done = 1'b0;
                end
            end
        end while (!done && cycle < 2 * cycles_needed);

        $display("chain  in           out          length  first known  compared  mismatches");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d  rx_data[%0d]%s tx_data[%0d]%s %6d  %11d  %8d  %10d", chain,
                     4 * chain, chain < 3 ? "  " : " ", 4 * chain, chain < 3 ? "  " : " ",
                     length[chain], first_known[chain], compared[chain], mismatches[chain]);
            if (!random_start && first_known[chain] != length[chain]) begin
                $display("chain %0d: output first known after %0d shifts, the netlist has %0d flip-flops on it",
                         chain, first_known[chain], length[chain]);
            end
            if ((!random_start && first_known[chain] != length[chain]) || compared[chain] < COMPARED_BITS
                    || mismatches[chain] != 0) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN PASS: %0d chains shifted in %0d cycles of %0.0f ns from %s", CHAINS, cycle, PERIOD_NS,
                     random_start ? "a random start" : "X");
        end else begin
            $error("SCAN FAIL: %0d of %0d chains failed", failures, CHAINS);
        end
        $finish;
    end

endmodule
