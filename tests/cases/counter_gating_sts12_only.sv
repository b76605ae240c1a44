`timescale 1ns/1ps

// lane gates of the gated copy opened by STS-48 alone, so that events in STS-12 are dropped
module counter_gating_sts12_only ();

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        initial force counter_gating_tb.u_gated.g_lane[lane].u_cg_events.en = !counter_gating_tb.sts12 || !counter_gating_tb.rst_n;
    end

endmodule

bind counter_gating_tb counter_gating_sts12_only u_sts12_only ();
