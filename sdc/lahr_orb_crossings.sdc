# Clock crossings and asynchronous inputs

# The three clocks are asynchronous. Every crossing ends on a synchronizer or
# on data that a synchronized handshake holds steady, so each is bounded to one
# core period without clock latency, and its hold check is meaningless.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# The run start level from the segment and the done and fail bits back to it
# cross between clk and tdr_tck through synchronizers, bounded as above.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tdr_tck]
set_max_delay 833 -ignore_clock_latency -from [get_clocks tdr_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tdr_tck]
set_false_path -hold -from [get_clocks tdr_tck] -to [get_clocks clk]
