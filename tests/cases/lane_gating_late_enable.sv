`timescale 1ns/1ps

// generator slot gates of the gated copy driven by their own enable one cycle late, through a second gate
// whose output is forced onto the slot clock, so that the enable itself stays readable
module lane_gating_late_enable ();

    for (genvar slot = 0; slot < 12; slot++) begin : g_slot
        logic gen_late = 1'b1;
        wire gen_clk;

        always @(posedge lane_gating_tb.clk_tx)
            gen_late <= lane_gating_tb.u_gated.u_gen.g_slot[slot].u_cg_slot.en;

        clock_gate u_cg_gen (.clk(lane_gating_tb.clk_tx), .en(gen_late), .test_en(1'b0), .gclk(gen_clk));

        initial force lane_gating_tb.u_gated.u_gen.g_slot[slot].u_cg_slot.gclk = gen_clk;
    end

endmodule

bind lane_gating_tb lane_gating_late_enable u_late_enable ();
