set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {2e+08 0.5}
set "::so::activity(u_channel0.u_filter.u_gate.u_cell.CLK)" {2e+08 0.5}
set "::so::activity(u_channel0.u_filter.u_gate.u_cell.GCLK)" {2e+07 0.05}
set "::so::activity(u_channel0.u_filter.data_q.CLK)" {2e+07 0.05}
set "::so::activity(u_host.g_registers\[0\].state_q.CLK)" {2e+08}
set "::so::activity(u_host.g_registers\[0\].state_q.Q)" {1e+06 0.25}
set "::so::activity(u_channel0.u_averager.u_line_ram.u_macro.clk0)" {2e+08 0.5}
set "::so::activity(u_channel0.u_averager.u_line_ram.u_macro.clk1)" {2e+08 0.5}
set "::so::activity(u_channel0.u_spectrum.u_ring_ram.u_macro.clk0)" {2e+08 0.5}
set "::so::activity(u_channel0.u_spectrum.u_ring_ram.u_macro.clk1)" {2e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
