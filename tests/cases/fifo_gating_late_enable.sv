`timescale 1ns/1ps

// store gates of the gated copy driven by their own enable one cycle late, through a second gate whose output
// is forced onto the group clock, so that the enable itself stays readable
module fifo_gating_late_enable ();

    for (genvar group = 0; group < 4; group++) begin : g_group
        logic store_late = 1'b1;
        logic store_upper_late = 1'b1;
        wire store_clk;
        wire store_upper_clk;

        always @(posedge fifo_gating_tb.wclk)
            store_late <= fifo_gating_tb.u_gated.g_group[group].u_cg_store.en;

        always @(posedge fifo_gating_tb.wclk_upper)
            store_upper_late <= fifo_gating_tb.u_gated.g_group[group].u_cg_store_upper.en;

        clock_gate u_cg_store (.clk(fifo_gating_tb.wclk), .en(store_late), .test_en(1'b0), .gclk(store_clk));
        clock_gate u_cg_store_upper (.clk(fifo_gating_tb.wclk_upper), .en(store_upper_late), .test_en(1'b0),
                                     .gclk(store_upper_clk));

        initial begin
            force fifo_gating_tb.u_gated.g_group[group].u_cg_store.gclk = store_clk;
            force fifo_gating_tb.u_gated.g_group[group].u_cg_store_upper.gclk = store_upper_clk;
        end
    end

endmodule

bind fifo_gating_tb fifo_gating_late_enable u_late_enable ();
