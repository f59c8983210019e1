# Jacamar-DSRA sign-off
include = "signoff/jacamar_dsra.limits.toml"
design = "design.json"

[files]
synth = "build/jacamar_dsra/synth.v"
def = "build/jacamar_dsra/6_final.def"
gds = "build/jacamar_dsra/6_final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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
# ports
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.625]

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
# write, address and data that it qualifies
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*"]
to = ["u_config_regs.u_request_sync.*"]
modes = ["func", "bist"]
reason = "four-phase request of a ring access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
to = ["u_config_regs.*"]
modes = ["func", "bist"]
reason = "write, address and data stay stable while the request is up"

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

# Committed abstract and timing models, which make views-commit copies from
# the build
[[rebuilt]]
committed = "views/jacamar_dsra.lef"
built = "build/jacamar_dsra/views/jacamar_dsra.lef"

[[rebuilt]]
committed = "views/jacamar_dsra_*.lib"
built = "build/jacamar_dsra/views/jacamar_dsra_*.lib"

# A command that meets a timer sweep's start pulse must abandon the sweep
[[fault]]
patch = "tests/faults/sweep_start_kept.patch"
fails = "bench"

# Bumps at 50 um for each rail, VSS offset from VDD by 25 um in x and y.
# Each bump stands for the M9 strap under its 16 um pad, five points along
# the strap. `make power-sources` copies them from the floorplan.
[power]
sources.VDD = [
  ["M9", 7.780, 3.240],
  ["M9", 7.780, 6.240],
  ["M9", 7.780, 9.240],
  ["M9", 7.780, 12.240],
  ["M9", 7.780, 15.240],
  ["M9", 12.780, 3.240],
  ["M9", 12.780, 6.240],
  ["M9", 12.780, 9.240],
  ["M9", 12.780, 12.240],
  ["M9", 12.780, 15.240],
  ["M9", 17.780, 3.240],
  ["M9", 17.780, 6.240],
  ["M9", 17.780, 9.240],
  ["M9", 17.780, 12.240],
  ["M9", 17.780, 15.240],
  ["M9", 7.780, 53.240],
  ["M9", 7.780, 56.240],
  ["M9", 7.780, 59.240],
  ["M9", 7.780, 62.240],
  ["M9", 7.780, 65.240],
  ["M9", 12.780, 53.240],
  ["M9", 12.780, 56.240],
  ["M9", 12.780, 59.240],
  ["M9", 12.780, 62.240],
  ["M9", 12.780, 65.240],
  ["M9", 17.780, 53.240],
  ["M9", 17.780, 56.240],
  ["M9", 17.780, 59.240],
  ["M9", 17.780, 62.240],
  ["M9", 17.780, 65.240],
  ["M9", 7.780, 103.240],
  ["M9", 7.780, 106.240],
  ["M9", 7.780, 109.240],
  ["M9", 7.780, 112.240],
  ["M9", 7.780, 115.240],
  ["M9", 12.780, 103.240],
  ["M9", 12.780, 106.240],
  ["M9", 12.780, 109.240],
  ["M9", 12.780, 112.240],
  ["M9", 12.780, 115.240],
  ["M9", 17.780, 103.240],
  ["M9", 17.780, 106.240],
  ["M9", 17.780, 109.240],
  ["M9", 17.780, 112.240],
  ["M9", 17.780, 115.240],
  ["M9", 7.780, 153.240],
  ["M9", 7.780, 156.240],
  ["M9", 7.780, 159.240],
  ["M9", 7.780, 162.240],
  ["M9", 7.780, 165.240],
  ["M9", 12.780, 153.240],
  ["M9", 12.780, 156.240],
  ["M9", 12.780, 159.240],
  ["M9", 12.780, 162.240],
  ["M9", 12.780, 165.240],
  ["M9", 17.780, 153.240],
  ["M9", 17.780, 156.240],
  ["M9", 17.780, 159.240],
  ["M9", 17.780, 162.240],
  ["M9", 17.780, 165.240],
  ["M9", 57.780, 3.240],
  ["M9", 57.780, 6.240],
  ["M9", 57.780, 9.240],
  ["M9", 57.780, 12.240],
  ["M9", 57.780, 15.240],
  ["M9", 62.780, 3.240],
  ["M9", 62.780, 6.240],
  ["M9", 62.780, 9.240],
  ["M9", 62.780, 12.240],
  ["M9", 62.780, 15.240],
  ["M9", 67.780, 3.240],
  ["M9", 67.780, 6.240],
  ["M9", 67.780, 9.240],
  ["M9", 67.780, 12.240],
  ["M9", 67.780, 15.240],
  ["M9", 57.780, 53.240],
  ["M9", 57.780, 56.240],
  ["M9", 57.780, 59.240],
  ["M9", 57.780, 62.240],
  ["M9", 57.780, 65.240],
  ["M9", 62.780, 53.240],
  ["M9", 62.780, 56.240],
  ["M9", 62.780, 59.240],
  ["M9", 62.780, 62.240],
  ["M9", 62.780, 65.240],
  ["M9", 67.780, 53.240],
  ["M9", 67.780, 56.240],
  ["M9", 67.780, 59.240],
  ["M9", 67.780, 62.240],
  ["M9", 67.780, 65.240],
  ["M9", 57.780, 103.240],
  ["M9", 57.780, 106.240],
  ["M9", 57.780, 109.240],
  ["M9", 57.780, 112.240],
  ["M9", 57.780, 115.240],
  ["M9", 62.780, 103.240],
  ["M9", 62.780, 106.240],
  ["M9", 62.780, 109.240],
  ["M9", 62.780, 112.240],
  ["M9", 62.780, 115.240],
  ["M9", 67.780, 103.240],
  ["M9", 67.780, 106.240],
  ["M9", 67.780, 109.240],
  ["M9", 67.780, 112.240],
  ["M9", 67.780, 115.240],
  ["M9", 57.780, 153.240],
  ["M9", 57.780, 156.240],
  ["M9", 57.780, 159.240],
  ["M9", 57.780, 162.240],
  ["M9", 57.780, 165.240],
  ["M9", 62.780, 153.240],
  ["M9", 62.780, 156.240],
  ["M9", 62.780, 159.240],
  ["M9", 62.780, 162.240],
  ["M9", 62.780, 165.240],
  ["M9", 67.780, 153.240],
  ["M9", 67.780, 156.240],
  ["M9", 67.780, 159.240],
  ["M9", 67.780, 162.240],
  ["M9", 67.780, 165.240],
  ["M9", 107.780, 3.240],
  ["M9", 107.780, 6.240],
  ["M9", 107.780, 9.240],
  ["M9", 107.780, 12.240],
  ["M9", 107.780, 15.240],
  ["M9", 112.780, 3.240],
  ["M9", 112.780, 6.240],
  ["M9", 112.780, 9.240],
  ["M9", 112.780, 12.240],
  ["M9", 112.780, 15.240],
  ["M9", 117.780, 3.240],
  ["M9", 117.780, 6.240],
  ["M9", 117.780, 9.240],
  ["M9", 117.780, 12.240],
  ["M9", 117.780, 15.240],
  ["M9", 107.780, 53.240],
  ["M9", 107.780, 56.240],
  ["M9", 107.780, 59.240],
  ["M9", 107.780, 62.240],
  ["M9", 107.780, 65.240],
  ["M9", 112.780, 53.240],
  ["M9", 112.780, 56.240],
  ["M9", 112.780, 59.240],
  ["M9", 112.780, 62.240],
  ["M9", 112.780, 65.240],
  ["M9", 117.780, 53.240],
  ["M9", 117.780, 56.240],
  ["M9", 117.780, 59.240],
  ["M9", 117.780, 62.240],
  ["M9", 117.780, 65.240],
  ["M9", 107.780, 103.240],
  ["M9", 107.780, 106.240],
  ["M9", 107.780, 109.240],
  ["M9", 107.780, 112.240],
  ["M9", 107.780, 115.240],
  ["M9", 112.780, 103.240],
  ["M9", 112.780, 106.240],
  ["M9", 112.780, 109.240],
  ["M9", 112.780, 112.240],
  ["M9", 112.780, 115.240],
  ["M9", 117.780, 103.240],
  ["M9", 117.780, 106.240],
  ["M9", 117.780, 109.240],
  ["M9", 117.780, 112.240],
  ["M9", 117.780, 115.240],
  ["M9", 107.780, 153.240],
  ["M9", 107.780, 156.240],
  ["M9", 107.780, 159.240],
  ["M9", 107.780, 162.240],
  ["M9", 107.780, 165.240],
  ["M9", 112.780, 153.240],
  ["M9", 112.780, 156.240],
  ["M9", 112.780, 159.240],
  ["M9", 112.780, 162.240],
  ["M9", 112.780, 165.240],
  ["M9", 117.780, 153.240],
  ["M9", 117.780, 156.240],
  ["M9", 117.780, 159.240],
  ["M9", 117.780, 162.240],
  ["M9", 117.780, 165.240],
  ["M9", 157.780, 3.240],
  ["M9", 157.780, 6.240],
  ["M9", 157.780, 9.240],
  ["M9", 157.780, 12.240],
  ["M9", 157.780, 15.240],
  ["M9", 162.780, 3.240],
  ["M9", 162.780, 6.240],
  ["M9", 162.780, 9.240],
  ["M9", 162.780, 12.240],
  ["M9", 162.780, 15.240],
  ["M9", 167.780, 3.240],
  ["M9", 167.780, 6.240],
  ["M9", 167.780, 9.240],
  ["M9", 167.780, 12.240],
  ["M9", 167.780, 15.240],
  ["M9", 157.780, 53.240],
  ["M9", 157.780, 56.240],
  ["M9", 157.780, 59.240],
  ["M9", 157.780, 62.240],
  ["M9", 157.780, 65.240],
  ["M9", 162.780, 53.240],
  ["M9", 162.780, 56.240],
  ["M9", 162.780, 59.240],
  ["M9", 162.780, 62.240],
  ["M9", 162.780, 65.240],
  ["M9", 167.780, 53.240],
  ["M9", 167.780, 56.240],
  ["M9", 167.780, 59.240],
  ["M9", 167.780, 62.240],
  ["M9", 167.780, 65.240],
  ["M9", 157.780, 103.240],
  ["M9", 157.780, 106.240],
  ["M9", 157.780, 109.240],
  ["M9", 157.780, 112.240],
  ["M9", 157.780, 115.240],
  ["M9", 162.780, 103.240],
  ["M9", 162.780, 106.240],
  ["M9", 162.780, 109.240],
  ["M9", 162.780, 112.240],
  ["M9", 162.780, 115.240],
  ["M9", 167.780, 103.240],
  ["M9", 167.780, 106.240],
  ["M9", 167.780, 109.240],
  ["M9", 167.780, 112.240],
  ["M9", 167.780, 115.240],
  ["M9", 157.780, 153.240],
  ["M9", 157.780, 156.240],
  ["M9", 157.780, 159.240],
  ["M9", 157.780, 162.240],
  ["M9", 157.780, 165.240],
  ["M9", 162.780, 153.240],
  ["M9", 162.780, 156.240],
  ["M9", 162.780, 159.240],
  ["M9", 162.780, 162.240],
  ["M9", 162.780, 165.240],
  ["M9", 167.780, 153.240],
  ["M9", 167.780, 156.240],
  ["M9", 167.780, 159.240],
  ["M9", 167.780, 162.240],
  ["M9", 167.780, 165.240],
  ["M9", 207.780, 3.240],
  ["M9", 207.780, 6.240],
  ["M9", 207.780, 9.240],
  ["M9", 207.780, 12.240],
  ["M9", 207.780, 15.240],
  ["M9", 212.780, 3.240],
  ["M9", 212.780, 6.240],
  ["M9", 212.780, 9.240],
  ["M9", 212.780, 12.240],
  ["M9", 212.780, 15.240],
  ["M9", 217.780, 3.240],
  ["M9", 217.780, 6.240],
  ["M9", 217.780, 9.240],
  ["M9", 217.780, 12.240],
  ["M9", 217.780, 15.240],
  ["M9", 207.780, 53.240],
  ["M9", 207.780, 56.240],
  ["M9", 207.780, 59.240],
  ["M9", 207.780, 62.240],
  ["M9", 207.780, 65.240],
  ["M9", 212.780, 53.240],
  ["M9", 212.780, 56.240],
  ["M9", 212.780, 59.240],
  ["M9", 212.780, 62.240],
  ["M9", 212.780, 65.240],
  ["M9", 217.780, 53.240],
  ["M9", 217.780, 56.240],
  ["M9", 217.780, 59.240],
  ["M9", 217.780, 62.240],
  ["M9", 217.780, 65.240],
  ["M9", 207.780, 103.240],
  ["M9", 207.780, 106.240],
  ["M9", 207.780, 109.240],
  ["M9", 207.780, 112.240],
  ["M9", 207.780, 115.240],
  ["M9", 212.780, 103.240],
  ["M9", 212.780, 106.240],
  ["M9", 212.780, 109.240],
  ["M9", 212.780, 112.240],
  ["M9", 212.780, 115.240],
  ["M9", 217.780, 103.240],
  ["M9", 217.780, 106.240],
  ["M9", 217.780, 109.240],
  ["M9", 217.780, 112.240],
  ["M9", 217.780, 115.240],
  ["M9", 207.780, 153.240],
  ["M9", 207.780, 156.240],
  ["M9", 207.780, 159.240],
  ["M9", 207.780, 162.240],
  ["M9", 207.780, 165.240],
  ["M9", 212.780, 153.240],
  ["M9", 212.780, 156.240],
  ["M9", 212.780, 159.240],
  ["M9", 212.780, 162.240],
  ["M9", 212.780, 165.240],
  ["M9", 217.780, 153.240],
  ["M9", 217.780, 156.240],
  ["M9", 217.780, 159.240],
  ["M9", 217.780, 162.240],
  ["M9", 217.780, 165.240]
]
sources.VSS = [
  ["M9", 30.280, 28.240],
  ["M9", 30.280, 31.240],
  ["M9", 30.280, 34.240],
  ["M9", 30.280, 37.240],
  ["M9", 30.280, 40.240],
  ["M9", 35.280, 28.240],
  ["M9", 35.280, 31.240],
  ["M9", 35.280, 34.240],
  ["M9", 35.280, 37.240],
  ["M9", 35.280, 40.240],
  ["M9", 40.280, 28.240],
  ["M9", 40.280, 31.240],
  ["M9", 40.280, 34.240],
  ["M9", 40.280, 37.240],
  ["M9", 40.280, 40.240],
  ["M9", 45.280, 28.240],
  ["M9", 45.280, 31.240],
  ["M9", 45.280, 34.240],
  ["M9", 45.280, 37.240],
  ["M9", 45.280, 40.240],
  ["M9", 30.280, 78.240],
  ["M9", 30.280, 81.240],
  ["M9", 30.280, 84.240],
  ["M9", 30.280, 87.240],
  ["M9", 30.280, 90.240],
  ["M9", 35.280, 78.240],
  ["M9", 35.280, 81.240],
  ["M9", 35.280, 84.240],
  ["M9", 35.280, 87.240],
  ["M9", 35.280, 90.240],
  ["M9", 40.280, 78.240],
  ["M9", 40.280, 81.240],
  ["M9", 40.280, 84.240],
  ["M9", 40.280, 87.240],
  ["M9", 40.280, 90.240],
  ["M9", 45.280, 78.240],
  ["M9", 45.280, 81.240],
  ["M9", 45.280, 84.240],
  ["M9", 45.280, 87.240],
  ["M9", 45.280, 90.240],
  ["M9", 30.280, 128.240],
  ["M9", 30.280, 131.240],
  ["M9", 30.280, 134.240],
  ["M9", 30.280, 137.240],
  ["M9", 30.280, 140.240],
  ["M9", 35.280, 128.240],
  ["M9", 35.280, 131.240],
  ["M9", 35.280, 134.240],
  ["M9", 35.280, 137.240],
  ["M9", 35.280, 140.240],
  ["M9", 40.280, 128.240],
  ["M9", 40.280, 131.240],
  ["M9", 40.280, 134.240],
  ["M9", 40.280, 137.240],
  ["M9", 40.280, 140.240],
  ["M9", 45.280, 128.240],
  ["M9", 45.280, 131.240],
  ["M9", 45.280, 134.240],
  ["M9", 45.280, 137.240],
  ["M9", 45.280, 140.240],
  ["M9", 80.280, 28.240],
  ["M9", 80.280, 31.240],
  ["M9", 80.280, 34.240],
  ["M9", 80.280, 37.240],
  ["M9", 80.280, 40.240],
  ["M9", 85.280, 28.240],
  ["M9", 85.280, 31.240],
  ["M9", 85.280, 34.240],
  ["M9", 85.280, 37.240],
  ["M9", 85.280, 40.240],
  ["M9", 90.280, 28.240],
  ["M9", 90.280, 31.240],
  ["M9", 90.280, 34.240],
  ["M9", 90.280, 37.240],
  ["M9", 90.280, 40.240],
  ["M9", 95.280, 28.240],
  ["M9", 95.280, 31.240],
  ["M9", 95.280, 34.240],
  ["M9", 95.280, 37.240],
  ["M9", 95.280, 40.240],
  ["M9", 80.280, 78.240],
  ["M9", 80.280, 81.240],
  ["M9", 80.280, 84.240],
  ["M9", 80.280, 87.240],
  ["M9", 80.280, 90.240],
  ["M9", 85.280, 78.240],
  ["M9", 85.280, 81.240],
  ["M9", 85.280, 84.240],
  ["M9", 85.280, 87.240],
  ["M9", 85.280, 90.240],
  ["M9", 90.280, 78.240],
  ["M9", 90.280, 81.240],
  ["M9", 90.280, 84.240],
  ["M9", 90.280, 87.240],
  ["M9", 90.280, 90.240],
  ["M9", 95.280, 78.240],
  ["M9", 95.280, 81.240],
  ["M9", 95.280, 84.240],
  ["M9", 95.280, 87.240],
  ["M9", 95.280, 90.240],
  ["M9", 80.280, 128.240],
  ["M9", 80.280, 131.240],
  ["M9", 80.280, 134.240],
  ["M9", 80.280, 137.240],
  ["M9", 80.280, 140.240],
  ["M9", 85.280, 128.240],
  ["M9", 85.280, 131.240],
  ["M9", 85.280, 134.240],
  ["M9", 85.280, 137.240],
  ["M9", 85.280, 140.240],
  ["M9", 90.280, 128.240],
  ["M9", 90.280, 131.240],
  ["M9", 90.280, 134.240],
  ["M9", 90.280, 137.240],
  ["M9", 90.280, 140.240],
  ["M9", 95.280, 128.240],
  ["M9", 95.280, 131.240],
  ["M9", 95.280, 134.240],
  ["M9", 95.280, 137.240],
  ["M9", 95.280, 140.240],
  ["M9", 130.280, 28.240],
  ["M9", 130.280, 31.240],
  ["M9", 130.280, 34.240],
  ["M9", 130.280, 37.240],
  ["M9", 130.280, 40.240],
  ["M9", 135.280, 28.240],
  ["M9", 135.280, 31.240],
  ["M9", 135.280, 34.240],
  ["M9", 135.280, 37.240],
  ["M9", 135.280, 40.240],
  ["M9", 140.280, 28.240],
  ["M9", 140.280, 31.240],
  ["M9", 140.280, 34.240],
  ["M9", 140.280, 37.240],
  ["M9", 140.280, 40.240],
  ["M9", 145.280, 28.240],
  ["M9", 145.280, 31.240],
  ["M9", 145.280, 34.240],
  ["M9", 145.280, 37.240],
  ["M9", 145.280, 40.240],
  ["M9", 130.280, 78.240],
  ["M9", 130.280, 81.240],
  ["M9", 130.280, 84.240],
  ["M9", 130.280, 87.240],
  ["M9", 130.280, 90.240],
  ["M9", 135.280, 78.240],
  ["M9", 135.280, 81.240],
  ["M9", 135.280, 84.240],
  ["M9", 135.280, 87.240],
  ["M9", 135.280, 90.240],
  ["M9", 140.280, 78.240],
  ["M9", 140.280, 81.240],
  ["M9", 140.280, 84.240],
  ["M9", 140.280, 87.240],
  ["M9", 140.280, 90.240],
  ["M9", 145.280, 78.240],
  ["M9", 145.280, 81.240],
  ["M9", 145.280, 84.240],
  ["M9", 145.280, 87.240],
  ["M9", 145.280, 90.240],
  ["M9", 130.280, 128.240],
  ["M9", 130.280, 131.240],
  ["M9", 130.280, 134.240],
  ["M9", 130.280, 137.240],
  ["M9", 130.280, 140.240],
  ["M9", 135.280, 128.240],
  ["M9", 135.280, 131.240],
  ["M9", 135.280, 134.240],
  ["M9", 135.280, 137.240],
  ["M9", 135.280, 140.240],
  ["M9", 140.280, 128.240],
  ["M9", 140.280, 131.240],
  ["M9", 140.280, 134.240],
  ["M9", 140.280, 137.240],
  ["M9", 140.280, 140.240],
  ["M9", 145.280, 128.240],
  ["M9", 145.280, 131.240],
  ["M9", 145.280, 134.240],
  ["M9", 145.280, 137.240],
  ["M9", 145.280, 140.240],
  ["M9", 180.280, 28.240],
  ["M9", 180.280, 31.240],
  ["M9", 180.280, 34.240],
  ["M9", 180.280, 37.240],
  ["M9", 180.280, 40.240],
  ["M9", 185.280, 28.240],
  ["M9", 185.280, 31.240],
  ["M9", 185.280, 34.240],
  ["M9", 185.280, 37.240],
  ["M9", 185.280, 40.240],
  ["M9", 190.280, 28.240],
  ["M9", 190.280, 31.240],
  ["M9", 190.280, 34.240],
  ["M9", 190.280, 37.240],
  ["M9", 190.280, 40.240],
  ["M9", 195.280, 28.240],
  ["M9", 195.280, 31.240],
  ["M9", 195.280, 34.240],
  ["M9", 195.280, 37.240],
  ["M9", 195.280, 40.240],
  ["M9", 180.280, 78.240],
  ["M9", 180.280, 81.240],
  ["M9", 180.280, 84.240],
  ["M9", 180.280, 87.240],
  ["M9", 180.280, 90.240],
  ["M9", 185.280, 78.240],
  ["M9", 185.280, 81.240],
  ["M9", 185.280, 84.240],
  ["M9", 185.280, 87.240],
  ["M9", 185.280, 90.240],
  ["M9", 190.280, 78.240],
  ["M9", 190.280, 81.240],
  ["M9", 190.280, 84.240],
  ["M9", 190.280, 87.240],
  ["M9", 190.280, 90.240],
  ["M9", 195.280, 78.240],
  ["M9", 195.280, 81.240],
  ["M9", 195.280, 84.240],
  ["M9", 195.280, 87.240],
  ["M9", 195.280, 90.240],
  ["M9", 180.280, 128.240],
  ["M9", 180.280, 131.240],
  ["M9", 180.280, 134.240],
  ["M9", 180.280, 137.240],
  ["M9", 180.280, 140.240],
  ["M9", 185.280, 128.240],
  ["M9", 185.280, 131.240],
  ["M9", 185.280, 134.240],
  ["M9", 185.280, 137.240],
  ["M9", 185.280, 140.240],
  ["M9", 190.280, 128.240],
  ["M9", 190.280, 131.240],
  ["M9", 190.280, 134.240],
  ["M9", 190.280, 137.240],
  ["M9", 190.280, 140.240],
  ["M9", 195.280, 128.240],
  ["M9", 195.280, 131.240],
  ["M9", 195.280, 134.240],
  ["M9", 195.280, 137.240],
  ["M9", 195.280, 140.240],
  ["M9", 230.280, 28.240],
  ["M9", 230.280, 31.240],
  ["M9", 230.280, 34.240],
  ["M9", 230.280, 37.240],
  ["M9", 230.280, 40.240],
  ["M9", 235.280, 28.240],
  ["M9", 235.280, 31.240],
  ["M9", 235.280, 34.240],
  ["M9", 235.280, 37.240],
  ["M9", 235.280, 40.240],
  ["M9", 240.280, 28.240],
  ["M9", 240.280, 31.240],
  ["M9", 240.280, 34.240],
  ["M9", 240.280, 37.240],
  ["M9", 240.280, 40.240],
  ["M9", 245.280, 28.240],
  ["M9", 245.280, 31.240],
  ["M9", 245.280, 34.240],
  ["M9", 245.280, 37.240],
  ["M9", 245.280, 40.240],
  ["M9", 230.280, 78.240],
  ["M9", 230.280, 81.240],
  ["M9", 230.280, 84.240],
  ["M9", 230.280, 87.240],
  ["M9", 230.280, 90.240],
  ["M9", 235.280, 78.240],
  ["M9", 235.280, 81.240],
  ["M9", 235.280, 84.240],
  ["M9", 235.280, 87.240],
  ["M9", 235.280, 90.240],
  ["M9", 240.280, 78.240],
  ["M9", 240.280, 81.240],
  ["M9", 240.280, 84.240],
  ["M9", 240.280, 87.240],
  ["M9", 240.280, 90.240],
  ["M9", 245.280, 78.240],
  ["M9", 245.280, 81.240],
  ["M9", 245.280, 84.240],
  ["M9", 245.280, 87.240],
  ["M9", 245.280, 90.240],
  ["M9", 230.280, 128.240],
  ["M9", 230.280, 131.240],
  ["M9", 230.280, 134.240],
  ["M9", 230.280, 137.240],
  ["M9", 230.280, 140.240],
  ["M9", 235.280, 128.240],
  ["M9", 235.280, 131.240],
  ["M9", 235.280, 134.240],
  ["M9", 235.280, 137.240],
  ["M9", 235.280, 140.240],
  ["M9", 240.280, 128.240],
  ["M9", 240.280, 131.240],
  ["M9", 240.280, 134.240],
  ["M9", 240.280, 137.240],
  ["M9", 240.280, 140.240],
  ["M9", 245.280, 128.240],
  ["M9", 245.280, 131.240],
  ["M9", 245.280, 134.240],
  ["M9", 245.280, 137.240],
  ["M9", 245.280, 140.240]
]
