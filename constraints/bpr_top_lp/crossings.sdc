# sclk and cclk are asynchronous. Every path between them ends at a two-flop synchronizer, a Gray-coded FIFO pointer
# or held data qualified by a synchronized toggle, so hold between them is void and setup gets a bound instead.
# One sclk period keeps the bits of a Gray pointer within one write or read period of each other, and lets held data
# settle before its toggle has passed two synchronizer stages.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks cclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks sclk]
