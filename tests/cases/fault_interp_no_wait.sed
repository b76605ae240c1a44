# rtl/ptr_interp.v: the majority rule without the three-frame wait after an adjustment
s/wire       inc_ind     = ndf_normal & adj_free & /wire       inc_ind     = ndf_normal \& /
s/wire       dec_ind     = ndf_normal & adj_free & /wire       dec_ind     = ndf_normal \& /
