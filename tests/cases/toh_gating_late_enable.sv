`timescale 1ns/1ps

// B2 gates of the gated copies driven by their own enable one cycle late, through a second gate whose output
// is forced onto the gated clock, so that the enable itself stays readable
module toh_gating_late_enable ();

    logic last_late = 1'b1;
    logic last_upper_late = 1'b1;
    logic hold_late = 1'b1;
    logic hold_upper_late = 1'b1;
    wire last_clk;
    wire last_upper_clk;
    wire hold_clk;
    wire hold_upper_clk;

    always @(posedge toh_gating_tb.clk_rx)
        last_late <= toh_gating_tb.u_rx_gated.u_cg_b2_last.en;

    always @(posedge toh_gating_tb.clk_rx_upper)
        last_upper_late <= toh_gating_tb.u_rx_gated.u_cg_b2_last_upper.en;

    always @(posedge toh_gating_tb.clk_tx)
        hold_late <= toh_gating_tb.u_tx_gated.u_cg_b2_hold.en;

    always @(posedge toh_gating_tb.clk_tx_upper)
        hold_upper_late <= toh_gating_tb.u_tx_gated.u_cg_b2_hold_upper.en;

    clock_gate u_cg_last (.clk(toh_gating_tb.clk_rx), .en(last_late), .test_en(1'b0), .gclk(last_clk));
    clock_gate u_cg_last_upper (.clk(toh_gating_tb.clk_rx_upper), .en(last_upper_late), .test_en(1'b0), .gclk(last_upper_clk));
    clock_gate u_cg_hold (.clk(toh_gating_tb.clk_tx), .en(hold_late), .test_en(1'b0), .gclk(hold_clk));
    clock_gate u_cg_hold_upper (.clk(toh_gating_tb.clk_tx_upper), .en(hold_upper_late), .test_en(1'b0), .gclk(hold_upper_clk));

    initial begin
        force toh_gating_tb.u_rx_gated.u_cg_b2_last.gclk = last_clk;
        force toh_gating_tb.u_rx_gated.u_cg_b2_last_upper.gclk = last_upper_clk;
        force toh_gating_tb.u_tx_gated.u_cg_b2_hold.gclk = hold_clk;
        force toh_gating_tb.u_tx_gated.u_cg_b2_hold_upper.gclk = hold_upper_clk;
    end

endmodule

bind toh_gating_tb toh_gating_late_enable u_late_enable ();
