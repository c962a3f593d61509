set "::so::activity(clk)" {2.66667e+08 0.5}
set "::so::activity(sum_bins\[0\]\$_DFF_PN0_.CLK)" {2.66667e+08 0.5}
set "::so::activity(sum_bins\[0\]\$_DFF_PN0_.Q)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
