# rtl/ptr_gen.v: a B3 byte read into H3 at a decrement from pointer 696 leaves without the slot's B3 offset
/^        end else if (t2_h3) begin$/{n;s/^\(            out_byte = path_ais ? 8'hFF : t2_read ? data\) ^ b3_flip\( : 8'h00;\)$/\1\2/;}
