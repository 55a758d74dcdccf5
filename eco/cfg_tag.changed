# registers of the base whose next state the configuration tag changes, as
# regular expressions: the trailer's bits [48:32] in the output and skid
# registers
m_axis_det_tdata\[(3[2-9]|4[0-8])\]\$_DFF_P_
u_merge\.skid_data\[(3[2-9]|4[0-8])\]\$_DFF_P_
# the scheduler's start enable, which waits for owed abort trailers, and the
# merge's counts of open occasions and owed abort trailers, which count a
# trailer dropped from the skid register in the first abort cycle
u_sched\.take_allowed\$_SDFF_PP0_
u_merge\.open\[[01]\]\$_SDFF_PP0_
u_merge\.owed\[[01]\]\$_SDFFE_PP0P_
