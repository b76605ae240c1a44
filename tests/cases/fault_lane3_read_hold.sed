# rtl/lane.v: in lane 3 the read pointer of slot k = 0 (slot 3) is not returned to offset 0 in re-acquire
s/^        \.read_hold(read_hold),$/        .read_hold((LANE == 3) ? (read_hold \& 12'hFFE) : read_hold),/
