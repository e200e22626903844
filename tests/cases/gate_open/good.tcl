set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(u_core.u_cg_map.u_gate.CLK)" {2e+08 0.5}
set "::so::activity(u_core.u_cg_map.u_gate.GCLK)" {2e+07 0.05}
set "::so::activity(u_core.g_lane\[0\].u_cg_lane.u_gate.CLK)" {2e+08 0.5}
set "::so::activity(u_core.g_lane\[0\].u_cg_lane.u_gate.GCLK)" {4e+07 0.1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
}
