# Jacamar-DSRA sign-off settings that every configuration shares

# Memory macros. The kit's models of the first two OR their writes, and the
# last two ship none that fits, so every one gets its own model.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Test access in the functional modes, quiet and timed as half-cycle core
# ports, so that the budget follows the grade's period
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

# Shift and capture, with every port on the tester's scan_clk
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "gnt*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Resets, each through its own two-register synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, asserted at once and released through dsra_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous pin, synchronized in the BIST controller before its edge is taken"

# Ring node to the core: request through a synchronizer, then the held
# write, address and data that it qualifies. With engineering change 2 the
# ring reset withdraws the request as soon as its pin falls.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*"]
to = ["u_config_regs.u_request_sync.*"]
modes = ["func", "bist"]
gated_by = ["u_ring_reset_sync.*"]
reason = "four-phase request of a ring access, dropped by the ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
to = ["u_config_regs.*"]
modes = ["func", "bist"]
reason = "write, address and data stay stable while the request is up, and for a ring cycle after a ring reset withdraws it, since the node clears its registers only at the second edge that sees the reset"

# Core to the ring node: acknowledge and core reset through one
# synchronizer, then the response that the acknowledge qualifies
[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.*", "u_core_reset_sync.*"]
to = ["u_ring_node.u_core_sync.*"]
modes = ["func", "bist"]
reason = "four-phase acknowledge, and the core reset that the ring node answers with an error"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.*"]
to = ["u_ring_node.*"]
modes = ["func", "bist"]
reason = "the response register loads only as the acknowledge rises and holds while the ring samples it"

# A chain that ends on ring registers drives its scan output from the ring
# clock, while the functional modes time that output on clk
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out*"]
modes = ["func", "bist"]
reason = "the tester reads the scan outputs only in shift mode, where every register runs on scan_clk"

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "registers are swapped for scan registers after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the ring-clock part of a chain to its core part"

# Bumps at 50 um for each rail, VSS offset from VDD by 25 um in x and y.
# Each bump stands for the M9 strap under its 16 um pad, five points along
# the strap. `make power-sources` copies them from the floorplan.
[power]
sources.VDD = [
  ["M9", 6.700, 2.160],
  ["M9", 6.700, 5.160],
  ["M9", 6.700, 8.160],
  ["M9", 6.700, 11.160],
  ["M9", 6.700, 14.160],
  ["M9", 11.700, 2.160],
  ["M9", 11.700, 5.160],
  ["M9", 11.700, 8.160],
  ["M9", 11.700, 11.160],
  ["M9", 11.700, 14.160],
  ["M9", 16.700, 2.160],
  ["M9", 16.700, 5.160],
  ["M9", 16.700, 8.160],
  ["M9", 16.700, 11.160],
  ["M9", 16.700, 14.160],
  ["M9", 6.700, 52.160],
  ["M9", 6.700, 55.160],
  ["M9", 6.700, 58.160],
  ["M9", 6.700, 61.160],
  ["M9", 6.700, 64.160],
  ["M9", 11.700, 52.160],
  ["M9", 11.700, 55.160],
  ["M9", 11.700, 58.160],
  ["M9", 11.700, 61.160],
  ["M9", 11.700, 64.160],
  ["M9", 16.700, 52.160],
  ["M9", 16.700, 55.160],
  ["M9", 16.700, 58.160],
  ["M9", 16.700, 61.160],
  ["M9", 16.700, 64.160],
  ["M9", 6.700, 102.160],
  ["M9", 6.700, 105.160],
  ["M9", 6.700, 108.160],
  ["M9", 6.700, 111.160],
  ["M9", 6.700, 114.160],
  ["M9", 11.700, 102.160],
  ["M9", 11.700, 105.160],
  ["M9", 11.700, 108.160],
  ["M9", 11.700, 111.160],
  ["M9", 11.700, 114.160],
  ["M9", 16.700, 102.160],
  ["M9", 16.700, 105.160],
  ["M9", 16.700, 108.160],
  ["M9", 16.700, 111.160],
  ["M9", 16.700, 114.160],
  ["M9", 6.700, 152.160],
  ["M9", 6.700, 155.160],
  ["M9", 6.700, 158.160],
  ["M9", 6.700, 161.160],
  ["M9", 6.700, 164.160],
  ["M9", 11.700, 152.160],
  ["M9", 11.700, 155.160],
  ["M9", 11.700, 158.160],
  ["M9", 11.700, 161.160],
  ["M9", 11.700, 164.160],
  ["M9", 16.700, 152.160],
  ["M9", 16.700, 155.160],
  ["M9", 16.700, 158.160],
  ["M9", 16.700, 161.160],
  ["M9", 16.700, 164.160],
  ["M9", 56.700, 2.160],
  ["M9", 56.700, 5.160],
  ["M9", 56.700, 8.160],
  ["M9", 56.700, 11.160],
  ["M9", 56.700, 14.160],
  ["M9", 61.700, 2.160],
  ["M9", 61.700, 5.160],
  ["M9", 61.700, 8.160],
  ["M9", 61.700, 11.160],
  ["M9", 61.700, 14.160],
  ["M9", 66.700, 2.160],
  ["M9", 66.700, 5.160],
  ["M9", 66.700, 8.160],
  ["M9", 66.700, 11.160],
  ["M9", 66.700, 14.160],
  ["M9", 56.700, 52.160],
  ["M9", 56.700, 55.160],
  ["M9", 56.700, 58.160],
  ["M9", 56.700, 61.160],
  ["M9", 56.700, 64.160],
  ["M9", 61.700, 52.160],
  ["M9", 61.700, 55.160],
  ["M9", 61.700, 58.160],
  ["M9", 61.700, 61.160],
  ["M9", 61.700, 64.160],
  ["M9", 66.700, 52.160],
  ["M9", 66.700, 55.160],
  ["M9", 66.700, 58.160],
  ["M9", 66.700, 61.160],
  ["M9", 66.700, 64.160],
  ["M9", 56.700, 102.160],
  ["M9", 56.700, 105.160],
  ["M9", 56.700, 108.160],
  ["M9", 56.700, 111.160],
  ["M9", 56.700, 114.160],
  ["M9", 61.700, 102.160],
  ["M9", 61.700, 105.160],
  ["M9", 61.700, 108.160],
  ["M9", 61.700, 111.160],
  ["M9", 61.700, 114.160],
  ["M9", 66.700, 102.160],
  ["M9", 66.700, 105.160],
  ["M9", 66.700, 108.160],
  ["M9", 66.700, 111.160],
  ["M9", 66.700, 114.160],
  ["M9", 56.700, 152.160],
  ["M9", 56.700, 155.160],
  ["M9", 56.700, 158.160],
  ["M9", 56.700, 161.160],
  ["M9", 56.700, 164.160],
  ["M9", 61.700, 152.160],
  ["M9", 61.700, 155.160],
  ["M9", 61.700, 158.160],
  ["M9", 61.700, 161.160],
  ["M9", 61.700, 164.160],
  ["M9", 66.700, 152.160],
  ["M9", 66.700, 155.160],
  ["M9", 66.700, 158.160],
  ["M9", 66.700, 161.160],
  ["M9", 66.700, 164.160],
  ["M9", 106.700, 2.160],
  ["M9", 106.700, 5.160],
  ["M9", 106.700, 8.160],
  ["M9", 106.700, 11.160],
  ["M9", 106.700, 14.160],
  ["M9", 111.700, 2.160],
  ["M9", 111.700, 5.160],
  ["M9", 111.700, 8.160],
  ["M9", 111.700, 11.160],
  ["M9", 111.700, 14.160],
  ["M9", 116.700, 2.160],
  ["M9", 116.700, 5.160],
  ["M9", 116.700, 8.160],
  ["M9", 116.700, 11.160],
  ["M9", 116.700, 14.160],
  ["M9", 106.700, 52.160],
  ["M9", 106.700, 55.160],
  ["M9", 106.700, 58.160],
  ["M9", 106.700, 61.160],
  ["M9", 106.700, 64.160],
  ["M9", 111.700, 52.160],
  ["M9", 111.700, 55.160],
  ["M9", 111.700, 58.160],
  ["M9", 111.700, 61.160],
  ["M9", 111.700, 64.160],
  ["M9", 116.700, 52.160],
  ["M9", 116.700, 55.160],
  ["M9", 116.700, 58.160],
  ["M9", 116.700, 61.160],
  ["M9", 116.700, 64.160],
  ["M9", 106.700, 102.160],
  ["M9", 106.700, 105.160],
  ["M9", 106.700, 108.160],
  ["M9", 106.700, 111.160],
  ["M9", 106.700, 114.160],
  ["M9", 111.700, 102.160],
  ["M9", 111.700, 105.160],
  ["M9", 111.700, 108.160],
  ["M9", 111.700, 111.160],
  ["M9", 111.700, 114.160],
  ["M9", 116.700, 102.160],
  ["M9", 116.700, 105.160],
  ["M9", 116.700, 108.160],
  ["M9", 116.700, 111.160],
  ["M9", 116.700, 114.160],
  ["M9", 106.700, 152.160],
  ["M9", 106.700, 155.160],
  ["M9", 106.700, 158.160],
  ["M9", 106.700, 161.160],
  ["M9", 106.700, 164.160],
  ["M9", 111.700, 152.160],
  ["M9", 111.700, 155.160],
  ["M9", 111.700, 158.160],
  ["M9", 111.700, 161.160],
  ["M9", 111.700, 164.160],
  ["M9", 116.700, 152.160],
  ["M9", 116.700, 155.160],
  ["M9", 116.700, 158.160],
  ["M9", 116.700, 161.160],
  ["M9", 116.700, 164.160],
  ["M9", 156.700, 2.160],
  ["M9", 156.700, 5.160],
  ["M9", 156.700, 8.160],
  ["M9", 156.700, 11.160],
  ["M9", 156.700, 14.160],
  ["M9", 161.700, 2.160],
  ["M9", 161.700, 5.160],
  ["M9", 161.700, 8.160],
  ["M9", 161.700, 11.160],
  ["M9", 161.700, 14.160],
  ["M9", 166.700, 2.160],
  ["M9", 166.700, 5.160],
  ["M9", 166.700, 8.160],
  ["M9", 166.700, 11.160],
  ["M9", 166.700, 14.160],
  ["M9", 156.700, 52.160],
  ["M9", 156.700, 55.160],
  ["M9", 156.700, 58.160],
  ["M9", 156.700, 61.160],
  ["M9", 156.700, 64.160],
  ["M9", 161.700, 52.160],
  ["M9", 161.700, 55.160],
  ["M9", 161.700, 58.160],
  ["M9", 161.700, 61.160],
  ["M9", 161.700, 64.160],
  ["M9", 166.700, 52.160],
  ["M9", 166.700, 55.160],
  ["M9", 166.700, 58.160],
  ["M9", 166.700, 61.160],
  ["M9", 166.700, 64.160],
  ["M9", 156.700, 102.160],
  ["M9", 156.700, 105.160],
  ["M9", 156.700, 108.160],
  ["M9", 156.700, 111.160],
  ["M9", 156.700, 114.160],
  ["M9", 161.700, 102.160],
  ["M9", 161.700, 105.160],
  ["M9", 161.700, 108.160],
  ["M9", 161.700, 111.160],
  ["M9", 161.700, 114.160],
  ["M9", 166.700, 102.160],
  ["M9", 166.700, 105.160],
  ["M9", 166.700, 108.160],
  ["M9", 166.700, 111.160],
  ["M9", 166.700, 114.160],
  ["M9", 156.700, 152.160],
  ["M9", 156.700, 155.160],
  ["M9", 156.700, 158.160],
  ["M9", 156.700, 161.160],
  ["M9", 156.700, 164.160],
  ["M9", 161.700, 152.160],
  ["M9", 161.700, 155.160],
  ["M9", 161.700, 158.160],
  ["M9", 161.700, 161.160],
  ["M9", 161.700, 164.160],
  ["M9", 166.700, 152.160],
  ["M9", 166.700, 155.160],
  ["M9", 166.700, 158.160],
  ["M9", 166.700, 161.160],
  ["M9", 166.700, 164.160],
  ["M9", 206.700, 2.160],
  ["M9", 206.700, 5.160],
  ["M9", 206.700, 8.160],
  ["M9", 206.700, 11.160],
  ["M9", 206.700, 14.160],
  ["M9", 211.700, 2.160],
  ["M9", 211.700, 5.160],
  ["M9", 211.700, 8.160],
  ["M9", 211.700, 11.160],
  ["M9", 211.700, 14.160],
  ["M9", 216.700, 2.160],
  ["M9", 216.700, 5.160],
  ["M9", 216.700, 8.160],
  ["M9", 216.700, 11.160],
  ["M9", 216.700, 14.160],
  ["M9", 206.700, 52.160],
  ["M9", 206.700, 55.160],
  ["M9", 206.700, 58.160],
  ["M9", 206.700, 61.160],
  ["M9", 206.700, 64.160],
  ["M9", 211.700, 52.160],
  ["M9", 211.700, 55.160],
  ["M9", 211.700, 58.160],
  ["M9", 211.700, 61.160],
  ["M9", 211.700, 64.160],
  ["M9", 216.700, 52.160],
  ["M9", 216.700, 55.160],
  ["M9", 216.700, 58.160],
  ["M9", 216.700, 61.160],
  ["M9", 216.700, 64.160],
  ["M9", 206.700, 102.160],
  ["M9", 206.700, 105.160],
  ["M9", 206.700, 108.160],
  ["M9", 206.700, 111.160],
  ["M9", 206.700, 114.160],
  ["M9", 211.700, 102.160],
  ["M9", 211.700, 105.160],
  ["M9", 211.700, 108.160],
  ["M9", 211.700, 111.160],
  ["M9", 211.700, 114.160],
  ["M9", 216.700, 102.160],
  ["M9", 216.700, 105.160],
  ["M9", 216.700, 108.160],
  ["M9", 216.700, 111.160],
  ["M9", 216.700, 114.160],
  ["M9", 206.700, 152.160],
  ["M9", 206.700, 155.160],
  ["M9", 206.700, 158.160],
  ["M9", 206.700, 161.160],
  ["M9", 206.700, 164.160],
  ["M9", 211.700, 152.160],
  ["M9", 211.700, 155.160],
  ["M9", 211.700, 158.160],
  ["M9", 211.700, 161.160],
  ["M9", 211.700, 164.160],
  ["M9", 216.700, 152.160],
  ["M9", 216.700, 155.160],
  ["M9", 216.700, 158.160],
  ["M9", 216.700, 161.160],
  ["M9", 216.700, 164.160]
]
sources.VSS = [
  ["M9", 29.200, 27.160],
  ["M9", 29.200, 30.160],
  ["M9", 29.200, 33.160],
  ["M9", 29.200, 36.160],
  ["M9", 29.200, 39.160],
  ["M9", 34.200, 27.160],
  ["M9", 34.200, 30.160],
  ["M9", 34.200, 33.160],
  ["M9", 34.200, 36.160],
  ["M9", 34.200, 39.160],
  ["M9", 39.200, 27.160],
  ["M9", 39.200, 30.160],
  ["M9", 39.200, 33.160],
  ["M9", 39.200, 36.160],
  ["M9", 39.200, 39.160],
  ["M9", 44.200, 27.160],
  ["M9", 44.200, 30.160],
  ["M9", 44.200, 33.160],
  ["M9", 44.200, 36.160],
  ["M9", 44.200, 39.160],
  ["M9", 29.200, 77.160],
  ["M9", 29.200, 80.160],
  ["M9", 29.200, 83.160],
  ["M9", 29.200, 86.160],
  ["M9", 29.200, 89.160],
  ["M9", 34.200, 77.160],
  ["M9", 34.200, 80.160],
  ["M9", 34.200, 83.160],
  ["M9", 34.200, 86.160],
  ["M9", 34.200, 89.160],
  ["M9", 39.200, 77.160],
  ["M9", 39.200, 80.160],
  ["M9", 39.200, 83.160],
  ["M9", 39.200, 86.160],
  ["M9", 39.200, 89.160],
  ["M9", 44.200, 77.160],
  ["M9", 44.200, 80.160],
  ["M9", 44.200, 83.160],
  ["M9", 44.200, 86.160],
  ["M9", 44.200, 89.160],
  ["M9", 29.200, 127.160],
  ["M9", 29.200, 130.160],
  ["M9", 29.200, 133.160],
  ["M9", 29.200, 136.160],
  ["M9", 29.200, 139.160],
  ["M9", 34.200, 127.160],
  ["M9", 34.200, 130.160],
  ["M9", 34.200, 133.160],
  ["M9", 34.200, 136.160],
  ["M9", 34.200, 139.160],
  ["M9", 39.200, 127.160],
  ["M9", 39.200, 130.160],
  ["M9", 39.200, 133.160],
  ["M9", 39.200, 136.160],
  ["M9", 39.200, 139.160],
  ["M9", 44.200, 127.160],
  ["M9", 44.200, 130.160],
  ["M9", 44.200, 133.160],
  ["M9", 44.200, 136.160],
  ["M9", 44.200, 139.160],
  ["M9", 79.200, 27.160],
  ["M9", 79.200, 30.160],
  ["M9", 79.200, 33.160],
  ["M9", 79.200, 36.160],
  ["M9", 79.200, 39.160],
  ["M9", 84.200, 27.160],
  ["M9", 84.200, 30.160],
  ["M9", 84.200, 33.160],
  ["M9", 84.200, 36.160],
  ["M9", 84.200, 39.160],
  ["M9", 89.200, 27.160],
  ["M9", 89.200, 30.160],
  ["M9", 89.200, 33.160],
  ["M9", 89.200, 36.160],
  ["M9", 89.200, 39.160],
  ["M9", 94.200, 27.160],
  ["M9", 94.200, 30.160],
  ["M9", 94.200, 33.160],
  ["M9", 94.200, 36.160],
  ["M9", 94.200, 39.160],
  ["M9", 79.200, 77.160],
  ["M9", 79.200, 80.160],
  ["M9", 79.200, 83.160],
  ["M9", 79.200, 86.160],
  ["M9", 79.200, 89.160],
  ["M9", 84.200, 77.160],
  ["M9", 84.200, 80.160],
  ["M9", 84.200, 83.160],
  ["M9", 84.200, 86.160],
  ["M9", 84.200, 89.160],
  ["M9", 89.200, 77.160],
  ["M9", 89.200, 80.160],
  ["M9", 89.200, 83.160],
  ["M9", 89.200, 86.160],
  ["M9", 89.200, 89.160],
  ["M9", 94.200, 77.160],
  ["M9", 94.200, 80.160],
  ["M9", 94.200, 83.160],
  ["M9", 94.200, 86.160],
  ["M9", 94.200, 89.160],
  ["M9", 79.200, 127.160],
  ["M9", 79.200, 130.160],
  ["M9", 79.200, 133.160],
  ["M9", 79.200, 136.160],
  ["M9", 79.200, 139.160],
  ["M9", 84.200, 127.160],
  ["M9", 84.200, 130.160],
  ["M9", 84.200, 133.160],
  ["M9", 84.200, 136.160],
  ["M9", 84.200, 139.160],
  ["M9", 89.200, 127.160],
  ["M9", 89.200, 130.160],
  ["M9", 89.200, 133.160],
  ["M9", 89.200, 136.160],
  ["M9", 89.200, 139.160],
  ["M9", 94.200, 127.160],
  ["M9", 94.200, 130.160],
  ["M9", 94.200, 133.160],
  ["M9", 94.200, 136.160],
  ["M9", 94.200, 139.160],
  ["M9", 129.200, 27.160],
  ["M9", 129.200, 30.160],
  ["M9", 129.200, 33.160],
  ["M9", 129.200, 36.160],
  ["M9", 129.200, 39.160],
  ["M9", 134.200, 27.160],
  ["M9", 134.200, 30.160],
  ["M9", 134.200, 33.160],
  ["M9", 134.200, 36.160],
  ["M9", 134.200, 39.160],
  ["M9", 139.200, 27.160],
  ["M9", 139.200, 30.160],
  ["M9", 139.200, 33.160],
  ["M9", 139.200, 36.160],
  ["M9", 139.200, 39.160],
  ["M9", 144.200, 27.160],
  ["M9", 144.200, 30.160],
  ["M9", 144.200, 33.160],
  ["M9", 144.200, 36.160],
  ["M9", 144.200, 39.160],
  ["M9", 129.200, 77.160],
  ["M9", 129.200, 80.160],
  ["M9", 129.200, 83.160],
  ["M9", 129.200, 86.160],
  ["M9", 129.200, 89.160],
  ["M9", 134.200, 77.160],
  ["M9", 134.200, 80.160],
  ["M9", 134.200, 83.160],
  ["M9", 134.200, 86.160],
  ["M9", 134.200, 89.160],
  ["M9", 139.200, 77.160],
  ["M9", 139.200, 80.160],
  ["M9", 139.200, 83.160],
  ["M9", 139.200, 86.160],
  ["M9", 139.200, 89.160],
  ["M9", 144.200, 77.160],
  ["M9", 144.200, 80.160],
  ["M9", 144.200, 83.160],
  ["M9", 144.200, 86.160],
  ["M9", 144.200, 89.160],
  ["M9", 129.200, 127.160],
  ["M9", 129.200, 130.160],
  ["M9", 129.200, 133.160],
  ["M9", 129.200, 136.160],
  ["M9", 129.200, 139.160],
  ["M9", 134.200, 127.160],
  ["M9", 134.200, 130.160],
  ["M9", 134.200, 133.160],
  ["M9", 134.200, 136.160],
  ["M9", 134.200, 139.160],
  ["M9", 139.200, 127.160],
  ["M9", 139.200, 130.160],
  ["M9", 139.200, 133.160],
  ["M9", 139.200, 136.160],
  ["M9", 139.200, 139.160],
  ["M9", 144.200, 127.160],
  ["M9", 144.200, 130.160],
  ["M9", 144.200, 133.160],
  ["M9", 144.200, 136.160],
  ["M9", 144.200, 139.160],
  ["M9", 179.200, 27.160],
  ["M9", 179.200, 30.160],
  ["M9", 179.200, 33.160],
  ["M9", 179.200, 36.160],
  ["M9", 179.200, 39.160],
  ["M9", 184.200, 27.160],
  ["M9", 184.200, 30.160],
  ["M9", 184.200, 33.160],
  ["M9", 184.200, 36.160],
  ["M9", 184.200, 39.160],
  ["M9", 189.200, 27.160],
  ["M9", 189.200, 30.160],
  ["M9", 189.200, 33.160],
  ["M9", 189.200, 36.160],
  ["M9", 189.200, 39.160],
  ["M9", 194.200, 27.160],
  ["M9", 194.200, 30.160],
  ["M9", 194.200, 33.160],
  ["M9", 194.200, 36.160],
  ["M9", 194.200, 39.160],
  ["M9", 179.200, 77.160],
  ["M9", 179.200, 80.160],
  ["M9", 179.200, 83.160],
  ["M9", 179.200, 86.160],
  ["M9", 179.200, 89.160],
  ["M9", 184.200, 77.160],
  ["M9", 184.200, 80.160],
  ["M9", 184.200, 83.160],
  ["M9", 184.200, 86.160],
  ["M9", 184.200, 89.160],
  ["M9", 189.200, 77.160],
  ["M9", 189.200, 80.160],
  ["M9", 189.200, 83.160],
  ["M9", 189.200, 86.160],
  ["M9", 189.200, 89.160],
  ["M9", 194.200, 77.160],
  ["M9", 194.200, 80.160],
  ["M9", 194.200, 83.160],
  ["M9", 194.200, 86.160],
  ["M9", 194.200, 89.160],
  ["M9", 179.200, 127.160],
  ["M9", 179.200, 130.160],
  ["M9", 179.200, 133.160],
  ["M9", 179.200, 136.160],
  ["M9", 179.200, 139.160],
  ["M9", 184.200, 127.160],
  ["M9", 184.200, 130.160],
  ["M9", 184.200, 133.160],
  ["M9", 184.200, 136.160],
  ["M9", 184.200, 139.160],
  ["M9", 189.200, 127.160],
  ["M9", 189.200, 130.160],
  ["M9", 189.200, 133.160],
  ["M9", 189.200, 136.160],
  ["M9", 189.200, 139.160],
  ["M9", 194.200, 127.160],
  ["M9", 194.200, 130.160],
  ["M9", 194.200, 133.160],
  ["M9", 194.200, 136.160],
  ["M9", 194.200, 139.160],
  ["M9", 229.200, 27.160],
  ["M9", 229.200, 30.160],
  ["M9", 229.200, 33.160],
  ["M9", 229.200, 36.160],
  ["M9", 229.200, 39.160],
  ["M9", 234.200, 27.160],
  ["M9", 234.200, 30.160],
  ["M9", 234.200, 33.160],
  ["M9", 234.200, 36.160],
  ["M9", 234.200, 39.160],
  ["M9", 239.200, 27.160],
  ["M9", 239.200, 30.160],
  ["M9", 239.200, 33.160],
  ["M9", 239.200, 36.160],
  ["M9", 239.200, 39.160],
  ["M9", 244.200, 27.160],
  ["M9", 244.200, 30.160],
  ["M9", 244.200, 33.160],
  ["M9", 244.200, 36.160],
  ["M9", 244.200, 39.160],
  ["M9", 229.200, 77.160],
  ["M9", 229.200, 80.160],
  ["M9", 229.200, 83.160],
  ["M9", 229.200, 86.160],
  ["M9", 229.200, 89.160],
  ["M9", 234.200, 77.160],
  ["M9", 234.200, 80.160],
  ["M9", 234.200, 83.160],
  ["M9", 234.200, 86.160],
  ["M9", 234.200, 89.160],
  ["M9", 239.200, 77.160],
  ["M9", 239.200, 80.160],
  ["M9", 239.200, 83.160],
  ["M9", 239.200, 86.160],
  ["M9", 239.200, 89.160],
  ["M9", 244.200, 77.160],
  ["M9", 244.200, 80.160],
  ["M9", 244.200, 83.160],
  ["M9", 244.200, 86.160],
  ["M9", 244.200, 89.160],
  ["M9", 229.200, 127.160],
  ["M9", 229.200, 130.160],
  ["M9", 229.200, 133.160],
  ["M9", 229.200, 136.160],
  ["M9", 229.200, 139.160],
  ["M9", 234.200, 127.160],
  ["M9", 234.200, 130.160],
  ["M9", 234.200, 133.160],
  ["M9", 234.200, 136.160],
  ["M9", 234.200, 139.160],
  ["M9", 239.200, 127.160],
  ["M9", 239.200, 130.160],
  ["M9", 239.200, 133.160],
  ["M9", 239.200, 136.160],
  ["M9", 239.200, 139.160],
  ["M9", 244.200, 127.160],
  ["M9", 244.200, 130.160],
  ["M9", 244.200, 133.160],
  ["M9", 244.200, 136.160],
  ["M9", 244.200, 139.160]
]
