# Constraints that still need the sign-off helper

create_clock -name clk -period 1250 [get_ports {clk}]
set_input_delay 500 {*}[at_mean_arrival clk] -max [get_ports {desc_valid}]
set_output_delay 625 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_ingress.missing_register/CLK}] [get_ports {gnt0_valid}]
