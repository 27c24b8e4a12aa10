# HOLD
set hold_buffer_percent 60
# Sign-off read hold at the fast corner up to 4 ps worse than this session of both corners, on port paths whose
# budget counts from a reference register: scan_in[28] into tile 7 met by 2.3 ps here and missed by 1.7 ps there.
# So the routed top is repaired again below 5 ps, which pads about 1,200 ends that the repair judges close.
set eco_hold_margin 5
