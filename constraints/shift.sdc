# Scan shift and capture mode

# Scan clock, 100 MHz, on every register through both root muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Functional clocks, which both root muxes stop in this mode
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Select scan_clk at both root muxes. scan_en stays free so that the
# capture paths, core to ring included, are timed as well as the shift.
set_case_analysis 1 [get_ports test_mode]

# Keep the BIST controller off the macros
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] environment.sdc]

set scan [at_mean_arrival scan_clk]

# Every other port is driven and sampled by the tester on scan_clk
set tester_inputs [get_ports {scan_en scan_in[*] desc_valid desc_data[*] upd_valid upd_first upd_data[*] gnt*_ready ring_in_valid ring_in_first ring_in_data[*] ring_out_ready}]
set tester_outputs [get_ports {scan_out[*] bist_done bist_fail desc_ready upd_ready gnt*_valid gnt*_data[*] ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$scan -max 4000 $tester_inputs
set_input_delay {*}$scan -min 0 $tester_inputs
set_output_delay {*}$scan -max 4000 $tester_outputs
set_output_delay {*}$scan -min 0 $tester_outputs

# Asynchronous inputs
set_input_delay -clock scan_clk 0 [get_ports {rst_n ring_rst_n bist_start}]

# The resets and bist_start stay asynchronous in this mode and enter through
# two-register synchronizers, so only a bound on their wire delay applies.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n bist_start}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n bist_start}]
