module pji_chip ();
 RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.u_cnt.u_store.u_mem  ();
 RM_IHPSG13_2P_512x16_c2_bm_bist \u_core.u_lane0.u_es.u_mem  ();
 RM_IHPSG13_2P_512x16_c2_bm_bist \u_core.u_lane1.u_es.u_mem  ();
 RM_IHPSG13_2P_512x16_c2_bm_bist \u_core.u_lane2.u_es.u_mem  ();
 RM_IHPSG13_2P_512x16_c2_bm_bist \u_core.u_lane3.u_es.u_mem  ();
 RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_rx_toh.u_capture.u_mem  ();
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_seq.u_table.u_mem  ();
 RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_tx_toh.u_replace.u_mem  ();
endmodule
