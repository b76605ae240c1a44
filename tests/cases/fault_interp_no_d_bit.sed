# rtl/ptr_interp.v: release 1.3's indication rule, with no bit of the other set inverted and no three-frame wait
s/wire       inc_ind     = ndf_normal & adj_free & (i_count >= 3'd3) & (d_count < 3'd3);/wire       inc_ind     = ndf_normal \& (i_count >= 3'd3) \& (d_count == 3'd0);/
s/wire       dec_ind     = ndf_normal & adj_free & (d_count >= 3'd3) & (i_count < 3'd3);/wire       dec_ind     = ndf_normal \& (d_count >= 3'd3) \& (i_count == 3'd0);/
