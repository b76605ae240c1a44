`timescale 1ns/1ps

// read data bit 3 of the lane 2 elastic store held at 0 on both ports, which BIST must report
module bist_stuck_bit ();

    initial begin
        if (bist_netlist_tb.macro_of($sformatf("%m")) == 2) begin
            force RM_IHPSG13_2P_512x16_c2_bm_bist.A_DOUT[3] = 1'b0;
            force RM_IHPSG13_2P_512x16_c2_bm_bist.B_DOUT[3] = 1'b0;
        end
    end

endmodule

bind RM_IHPSG13_2P_512x16_c2_bm_bist bist_stuck_bit u_stuck ();
