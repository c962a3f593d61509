set "::so::activity(sclk)" {2.66667e+08 0.5}
set "::so::activity(u_fir.acc\[0\]\$_DFF_PP0_.CLK)" {2.66667e+08 0.5}
set "::so::activity(u_fir.acc\[0\]\$_DFF_PP0_.Q)" {6.66667e+07 0.5}
set "::so::activity(u_fir.hold\[0\]\$_DFF_PP0_.CLK)" {2.66667e+08 0.5}
set "::so::activity(u_fir.hold\[0\]\$_DFF_PP0_.Q)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
