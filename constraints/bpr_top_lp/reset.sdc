# rst_n asserts asynchronously in both domains and each domain's synchronizer times its release.
# Its paths to the synchronizers and controller flops are bounded to one sclk period, without clock latency, in place of
# recovery and removal checks against a clock that it does not belong to.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
