# Core and ring clocks with their interfaces

# Core clock
# The period comes from the configuration in ps: 1250 for the 800 MHz grade,
# 1111 for the 900 MHz grade. The bounds and half-cycle budgets below follow it.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]

# Ring clock, 100 MHz and asynchronous to the core
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan clock, which both root muxes stop in this mode
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

source [file join [file dirname [info script]] environment.sdc]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Descriptors from the abutting classifier
set_input_delay {*}$core -max 500 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Update port
set_input_delay {*}$core -max 560 [get_ports {upd_valid upd_first upd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_first upd_data[*]}]
set_output_delay {*}$core -max 560 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# Grants to the channel schedulers
set_input_delay {*}$core -max 625 [get_ports {gnt0_ready gnt1_ready gnt2_ready}]
set_input_delay {*}$core -min 0 [get_ports {gnt0_ready gnt1_ready gnt2_ready}]
set_output_delay {*}$core -max 625 [get_ports {gnt*_valid gnt*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {gnt*_valid gnt*_data[*]}]

# Configuration ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}]

# Test access, quiet in this mode and timed as half-cycle core ports
set half_cycle [expr {$core_period / 2.0}]
set_input_delay {*}$core -max $half_cycle [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $half_cycle [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*] bist_done bist_fail}]

# Asynchronous inputs
set_input_delay -clock clk 0 [get_ports {rst_n bist_start}]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# The resets and bist_start are asynchronous and enter through two-register
# synchronizers, so only a bound on their wire delay applies, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n bist_start}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n bist_start}]

# Every path between the core and ring domains is a synchronizer input, the
# held data of the four-phase handshake, or core_rst into the ring node, so it
# is bounded to one core cycle and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
