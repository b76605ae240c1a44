# rtl/lane.v: in lane 3 the read address of slot k = 0 (slot 3) is not held at its region base while the slot is held
s/^        \.read_hold(read_hold),$/        .read_hold((LANE == 3) ? (read_hold \& 12'hFFE) : read_hold),/
