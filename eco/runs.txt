+test=reset_rx
+test=reset_tx
+test=reset_los
+test=reset_sts12
