# rtl/tx_toh.v: the row 0 replace-bit read starts while the replace bits are still being cleared after rst_n
s/assign init_read = (init_count < 4'd5) \&\& !bits_clear;/assign init_read = (init_count < 4'd5);/
