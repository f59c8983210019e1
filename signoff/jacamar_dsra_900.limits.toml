# Jacamar-DSRA limits for the 900 MHz speed grade, from the specification
# Same block, outline, ports, budgets and margins as the 800 MHz grade; the
# core clock period and the macro powers move with the clock.
kind = "block"
kit = "asap7"
# Ceiling: twice the planned 40,428 cells
cells = 81000

[limits]
# 3% per rail at 1.25 times full-load power, taken at the workload's power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-load window of the workload run, and macro power for static IR
# with every instance counted as active: the 800 MHz figures (4.0 mW per
# 256x128, 2.5 mW per other macro) scaled by 900/800
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram_256x64 = 2.8125
macro_mw.fakeregfile_128x64 = 2.8125
macro_mw.fakeram7_128x64 = 2.8125

[timing]
max_delay_ns = 1.111

# Core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

# Ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.038]

# Descriptors from the abutting classifier
[[timing.port]]
name = "desc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Update port
[[timing.port]]
name = "upd_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Grants to the channel schedulers across the die
[[timing.port]]
name = "gnt*"
modes = ["func", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: one descriptor accepted every cycle at full load
[[goal]]
figure = "bench_desc_per_cycle"
min = 1.0

# Recalculation and re-credit sweep within 450 cycles plus one per queue
[[goal]]
figure = "recalc_sweep_overhead_cycles"
value = "bench_recalc_sweep_cycles - bench_queues"
max = 450

# Descriptor to grant without contention
[[goal]]
figure = "bench_grant_latency_cycles"
max = 6

# Outline of the 800 MHz grade: 248.40 x 166.32 um die, so that either
# grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 41314
