# clock wires before routing
# the trunk's long runs route on M6, whose resistance is 0.61 times M5's, so
# no one layer's values fit the placement estimate of the clock nets. on run
# top_route_h's routed top at SS, the estimate with M5's values put the
# tiles' clock pins 17 to 24 ps after their extracted arrivals and the mean
# of the top's core_clk registers 22.7 ps after, and with M6's resistance 8
# to 15 and 13.3 ps before. with M5's capacitance and a resistance of
# 0.0146 kohm/um the tiles' pins came 3.8 ps before to 5.6 ps after theirs
# (mean 324.2 against 324.1 ps), early in column 0 and late in column 3, and
# the registers' mean within 0.3 ps. the fft_clk registers, near their port,
# read 3 to 7 ps late at every value tried, 4.7 ps at this one
set top_clock_wire_rc {-resistance 1.46e-02 -capacitance 1.71593e-01}
