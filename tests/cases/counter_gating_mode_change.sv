`timescale 1ns/1ps

// lane gates of the gated copy without the candidate index term, so that the change to STS-12 leaves the
// idle index of STS-48 standing in lanes 1 to 3
module counter_gating_mode_change ();

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        wire open = !counter_gating_tb.sts12
                 || counter_gating_tb.u_gated.g_lane[lane].u_events.rx_valid
                 || counter_gating_tb.u_gated.g_lane[lane].u_events.tx_valid
                 || counter_gating_tb.u_gated.g_lane[lane].u_events.any_pending
                 || counter_gating_tb.u_gated.g_lane[lane].u_events.cand_valid
                 || counter_gating_tb.u_gated.g_lane[lane].u_events.offer_slip_rx
                 || counter_gating_tb.u_gated.g_lane[lane].u_events.offer_slip_tx
                 || (counter_gating_tb.u_gated.g_lane[lane].u_events.offer_k != 4'd0)
                 || (counter_gating_tb.u_gated.g_lane[lane].u_events.offer_c != 3'd0)
                 || !counter_gating_tb.rst_n;

        initial force counter_gating_tb.u_gated.g_lane[lane].u_cg_events.en = open;
    end

endmodule

bind counter_gating_tb counter_gating_mode_change u_mode_change ();
