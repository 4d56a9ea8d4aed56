set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(clkbuf_1_0__f_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_1_0__f_clk.Y)" {2e+09 0.5}
set "::so::activity(u_ingress.u_input_gate.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_ingress.u_input_gate.u_cell.ENA)" {2e+07 0.1}
set "::so::activity(u_ingress.u_input_gate.u_cell.SE)" {0 0}
set "::so::activity(u_ingress.u_input_gate.u_cell.GCLK)" {2e+08 0.05}
set "::so::activity(u_ingress.word\[0\]\$_DFF_P_.CLK)" {2e+08 0.05}
set "::so::activity(u_ingress.word\[0\]\$_DFF_P_.D)" {2e+07 0.5}
set "::so::activity(u_ingress.word\[0\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_ingress.word\[0\]\$_DFF_P_.SI)" {0 0}
set "::so::activity(u_ingress.word\[0\]\$_DFF_P_.QN)" {1e+07 0.5}
set "::so::activity(u_ingress.word\[1\]\$_DFF_P_.CLK)" {2e+08 0.05}
set "::so::activity(u_ingress.word\[1\]\$_DFF_P_.D)" {1e+07 0.5}
set "::so::activity(u_ingress.word\[1\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_ingress.word\[1\]\$_DFF_P_.SI)" {0 0}
set "::so::activity(u_ingress.word\[1\]\$_DFF_P_.QN)" {5e+06 0.5}
set "::so::activity(u_engine.count\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_engine.count\[0\]\$_DFF_P_.D)" {1e+07 0.5}
set "::so::activity(u_engine.count\[0\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_engine.count\[0\]\$_DFF_P_.SI)" {0 0}
set "::so::activity(u_engine.count\[0\]\$_DFF_P_.QN)" {1e+07 0.5}
set "::so::activity(u_engine.limit\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_engine.limit\[0\]\$_DFF_P_.D)" {0 0}
set "::so::activity(u_engine.limit\[0\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_engine.limit\[0\]\$_DFF_P_.SI)" {0 0}
set "::so::activity(u_engine.limit\[0\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(_100_.A)" {2e+07 0.9}
set "::so::activity(_100_.Y)" {2e+07 0.1}
set "::so::activity(rebuffer3.A)" {1e+07 0.5}
set "::so::activity(rebuffer3.Y)" {1e+07 0.5}
set "::so::activity(_101_.A)" {1e+07 0.5}
set "::so::activity(_101_.Y)" {1e+07 0.5}
set "::so::activity(_102_.L)" {0 0}
set "::so::activity(d_in)" {2e+07 0.9}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
