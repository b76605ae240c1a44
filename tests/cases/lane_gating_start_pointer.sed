# rtl/ptr_gen.v: the first read after re-acquire sets the transmit pointer one byte past the J1
s/slot_ptr <= pos;/slot_ptr <= pos + 10'd1;/
