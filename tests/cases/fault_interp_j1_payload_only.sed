# rtl/ptr_interp.v: J1 marked at payload positions only, as in release 1.3
s/wire j1  = (payload ? (pos == ptr) : (ptr == 10'd782)) & ~is_member/wire j1  = payload \& (pos == ptr) \& ~is_member/
