set "::so::activity(in_clk)" {2e+09 0.5}
set "::so::activity(out_clk)" {2e+09 0.5}
set "::so::activity(ring_clk)" {2e+08 0.5}
set "::so::activity(g_bank\[0\].u_bank.u_bank0.u_ram.wclk)" {2e+09 0.5}
set "::so::activity(g_bank\[0\].u_bank.u_bank0.u_ram.rclk)" {2e+09 0.5}
set "::so::activity(g_bank\[0\].u_bank.u_bank0.u_ram.wen_in)" {5e+08 0.25}
set "::so::activity(g_bank\[0\].u_bank.u_bank0.u_ram.ren_in)" {6e+08 0.3}
set "::so::activity(g_bank\[0\].u_bank.u_bank1.u_ram.wclk)" {2e+09 0.5}
set "::so::activity(g_bank\[0\].u_bank.u_bank1.u_ram.rclk)" {2e+09 0.5}
set "::so::activity(g_bank\[0\].u_bank.u_bank1.u_ram.wen_in)" {4e+08 0.2}
set "::so::activity(g_bank\[0\].u_bank.u_bank1.u_ram.ren_in)" {3e+08 0.2}
set "::so::activity(u_ingress.bank_wen\[0\]\$_DFF_P_.CLK)" {2e+09}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
