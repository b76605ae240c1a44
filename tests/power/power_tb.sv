`timescale 1ns/1ps

// cycles with a memory port enabled, at that port's clock, in the window and since reset
module sram_enable_probe #(parameter string PORT = "A") (
    input wire CLK,
    input wire MEN,
    input wire BIST_EN,
    input wire BIST_MEN
);

    int enabled = 0;
    int unknown = 0;
    int since_reset = 0;
    wire active = BIST_EN ? BIST_MEN : MEN;

    always @(posedge CLK) begin
        if (power_tb.counting) begin
            if ($isunknown(active))
                unknown++;
            else if (active)
                enabled++;
        end
        if (power_tb.bench.rst_n && !power_tb.window_closed && active === 1'b1)
            since_reset++;
    end

    final begin
        if (power_tb.window_closed)
            $display("SRAM_ENABLES %m port %s enabled %0d unknown %0d since reset %0d", PORT, enabled, unknown,
                     since_reset);
    end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_enable_probe #(.PORT("A")) u_enable_a (
    .CLK(A_CLK), .MEN(A_MEN), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_enable_probe #(.PORT("A")) u_enable_a (
    .CLK(A_CLK), .MEN(A_MEN), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN));
bind RM_IHPSG13_2P_512x16_c2_bm_bist sram_enable_probe #(.PORT("A")) u_enable_a (
    .CLK(A_CLK), .MEN(A_MEN), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN));
bind RM_IHPSG13_2P_512x16_c2_bm_bist sram_enable_probe #(.PORT("B")) u_enable_b (
    .CLK(B_CLK), .MEN(B_MEN), .BIST_EN(B_BIST_EN), .BIST_MEN(B_BIST_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_enable_probe #(.PORT("A")) u_enable_a (
    .CLK(A_CLK), .MEN(A_MEN), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_enable_probe #(.PORT("B")) u_enable_b (
    .CLK(B_CLK), .MEN(B_MEN), .BIST_EN(B_BIST_EN), .BIST_MEN(B_BIST_MEN));

// the testbench with an activity window over the steady part of one run
module power_tb;

    pji_chip_tb bench ();

    bit counting = 0;
    bit window_closed = 0;
    bit steady = 0;
    realtime trigger_time = 0;
    realtime window_start;
    // the idle run starts polling 2 us after it reads LOS, so the window opens after that
    real margin_us = 5.0;
    real window_us = 250.0;
    int los_lost = 0;

    // spi reads of STATUS, decoded at the pins
    logic [15:0] spi_header;
    logic [31:0] spi_word;
    int spi_bit;

    always @(negedge bench.spi_cs_n) begin
        spi_bit = 0;
    end

    always @(posedge bench.spi_sclk) begin
        if (!bench.spi_cs_n) begin
            if (spi_bit < 16)
                spi_header = {spi_header[14:0], bench.spi_mosi};
            else if (spi_bit >= 24)
                spi_word = {spi_word[30:0], bench.spi_miso};
            if (spi_header[15] && spi_bit >= 24 && (spi_bit - 24) % 32 == 31
                    && 15'(spi_header[14:0] + (spi_bit - 24) / 32) == 15'h3) begin
                if (spi_word[0] !== 1'b1 && counting)
                    los_lost++;
                if (spi_word[0] === 1'b1 && !steady && bench.bench_test == "idle") begin
                    steady = 1;
                    trigger_time = $realtime;
                end
            end
            spi_bit++;
        end
    end

    // the measured window of the testbench's own runs
    always @(posedge bench.monitor_window_open) begin
        if (!steady && bench.bench_test != "idle") begin
            steady = 1;
            trigger_time = $realtime;
        end
    end

    // a failed check ends the run, since what follows is no longer the workload
    always @(bench.bench_errors) begin
        if (bench.bench_errors > 0 && !window_closed) begin
            $display("POWER FAIL: test=%s failed a check of the testbench at %0.3f ns", bench.bench_test, $realtime / 1ns);
            $finish;
        end
    end

    initial begin
        int nonzero;
        string activity;
        void'($value$plusargs("power_window_us=%f", window_us));
        if (!(bench.bench_test inside {"workload", "idle", "sts12"})) begin
            $display("POWER FAIL: no steady window is defined for test=%s", bench.bench_test);
            $finish;
        end

        wait (steady);
        #(margin_us * 1us);
        window_start = $realtime;

        // the activity file covers the window alone, from here to the end of the run
        if ($value$plusargs("power_activity=%s", activity)) begin
            $dumpfile(activity);
            $dumpvars(0, power_tb.bench.dut);
        end
        counting = 1;
        nonzero = bench.monitor_nonzero_words;
        #(window_us * 1us);
        counting = 0;
        window_closed = 1;

        if (bench.bench_test == "idle" && (los_lost > 0 || bench.monitor_nonzero_words != nonzero))
            $display("POWER FAIL: idle left loss of signal in the window (%0d status reads without LOS, %0d nonzero words)",
                     los_lost, bench.monitor_nonzero_words - nonzero);
        if (bench.bench_test != "idle" && (!bench.monitor_window_open || bench.monitor_window_start > window_start))
            $display("POWER FAIL: test=%s left its measured window before %0.3f ns", bench.bench_test, $realtime / 1ns);
        if (bench.bench_errors > 0)
            $display("POWER FAIL: the testbench reported %0d failed checks by %0.3f ns", bench.bench_errors,
                     $realtime / 1ns);
        $display("POWER WINDOW test=%s from %0.3f ns to %0.3f ns, steady from %0.3f ns", bench.bench_test,
                 window_start / 1ns, $realtime / 1ns, trigger_time / 1ns);
        $finish;
    end

    final begin
        if (!window_closed)
            $display("POWER FAIL: test=%s ended at %0.3f ns before its window closed", bench.bench_test, $realtime / 1ns);
    end

endmodule
