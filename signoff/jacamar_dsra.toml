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
  ["M9", 5.620, 2.160],
  ["M9", 5.620, 5.160],
  ["M9", 5.620, 8.160],
  ["M9", 5.620, 11.160],
  ["M9", 5.620, 14.160],
  ["M9", 10.620, 2.160],
  ["M9", 10.620, 5.160],
  ["M9", 10.620, 8.160],
  ["M9", 10.620, 11.160],
  ["M9", 10.620, 14.160],
  ["M9", 15.620, 2.160],
  ["M9", 15.620, 5.160],
  ["M9", 15.620, 8.160],
  ["M9", 15.620, 11.160],
  ["M9", 15.620, 14.160],
  ["M9", 5.620, 52.160],
  ["M9", 5.620, 55.160],
  ["M9", 5.620, 58.160],
  ["M9", 5.620, 61.160],
  ["M9", 5.620, 64.160],
  ["M9", 10.620, 52.160],
  ["M9", 10.620, 55.160],
  ["M9", 10.620, 58.160],
  ["M9", 10.620, 61.160],
  ["M9", 10.620, 64.160],
  ["M9", 15.620, 52.160],
  ["M9", 15.620, 55.160],
  ["M9", 15.620, 58.160],
  ["M9", 15.620, 61.160],
  ["M9", 15.620, 64.160],
  ["M9", 5.620, 102.160],
  ["M9", 5.620, 105.160],
  ["M9", 5.620, 108.160],
  ["M9", 5.620, 111.160],
  ["M9", 5.620, 114.160],
  ["M9", 10.620, 102.160],
  ["M9", 10.620, 105.160],
  ["M9", 10.620, 108.160],
  ["M9", 10.620, 111.160],
  ["M9", 10.620, 114.160],
  ["M9", 15.620, 102.160],
  ["M9", 15.620, 105.160],
  ["M9", 15.620, 108.160],
  ["M9", 15.620, 111.160],
  ["M9", 15.620, 114.160],
  ["M9", 5.620, 152.160],
  ["M9", 5.620, 155.160],
  ["M9", 5.620, 158.160],
  ["M9", 5.620, 161.160],
  ["M9", 5.620, 164.160],
  ["M9", 10.620, 152.160],
  ["M9", 10.620, 155.160],
  ["M9", 10.620, 158.160],
  ["M9", 10.620, 161.160],
  ["M9", 10.620, 164.160],
  ["M9", 15.620, 152.160],
  ["M9", 15.620, 155.160],
  ["M9", 15.620, 158.160],
  ["M9", 15.620, 161.160],
  ["M9", 15.620, 164.160],
  ["M9", 55.620, 2.160],
  ["M9", 55.620, 5.160],
  ["M9", 55.620, 8.160],
  ["M9", 55.620, 11.160],
  ["M9", 55.620, 14.160],
  ["M9", 60.620, 2.160],
  ["M9", 60.620, 5.160],
  ["M9", 60.620, 8.160],
  ["M9", 60.620, 11.160],
  ["M9", 60.620, 14.160],
  ["M9", 65.620, 2.160],
  ["M9", 65.620, 5.160],
  ["M9", 65.620, 8.160],
  ["M9", 65.620, 11.160],
  ["M9", 65.620, 14.160],
  ["M9", 55.620, 52.160],
  ["M9", 55.620, 55.160],
  ["M9", 55.620, 58.160],
  ["M9", 55.620, 61.160],
  ["M9", 55.620, 64.160],
  ["M9", 60.620, 52.160],
  ["M9", 60.620, 55.160],
  ["M9", 60.620, 58.160],
  ["M9", 60.620, 61.160],
  ["M9", 60.620, 64.160],
  ["M9", 65.620, 52.160],
  ["M9", 65.620, 55.160],
  ["M9", 65.620, 58.160],
  ["M9", 65.620, 61.160],
  ["M9", 65.620, 64.160],
  ["M9", 55.620, 102.160],
  ["M9", 55.620, 105.160],
  ["M9", 55.620, 108.160],
  ["M9", 55.620, 111.160],
  ["M9", 55.620, 114.160],
  ["M9", 60.620, 102.160],
  ["M9", 60.620, 105.160],
  ["M9", 60.620, 108.160],
  ["M9", 60.620, 111.160],
  ["M9", 60.620, 114.160],
  ["M9", 65.620, 102.160],
  ["M9", 65.620, 105.160],
  ["M9", 65.620, 108.160],
  ["M9", 65.620, 111.160],
  ["M9", 65.620, 114.160],
  ["M9", 55.620, 152.160],
  ["M9", 55.620, 155.160],
  ["M9", 55.620, 158.160],
  ["M9", 55.620, 161.160],
  ["M9", 55.620, 164.160],
  ["M9", 60.620, 152.160],
  ["M9", 60.620, 155.160],
  ["M9", 60.620, 158.160],
  ["M9", 60.620, 161.160],
  ["M9", 60.620, 164.160],
  ["M9", 65.620, 152.160],
  ["M9", 65.620, 155.160],
  ["M9", 65.620, 158.160],
  ["M9", 65.620, 161.160],
  ["M9", 65.620, 164.160],
  ["M9", 105.620, 2.160],
  ["M9", 105.620, 5.160],
  ["M9", 105.620, 8.160],
  ["M9", 105.620, 11.160],
  ["M9", 105.620, 14.160],
  ["M9", 110.620, 2.160],
  ["M9", 110.620, 5.160],
  ["M9", 110.620, 8.160],
  ["M9", 110.620, 11.160],
  ["M9", 110.620, 14.160],
  ["M9", 115.620, 2.160],
  ["M9", 115.620, 5.160],
  ["M9", 115.620, 8.160],
  ["M9", 115.620, 11.160],
  ["M9", 115.620, 14.160],
  ["M9", 105.620, 52.160],
  ["M9", 105.620, 55.160],
  ["M9", 105.620, 58.160],
  ["M9", 105.620, 61.160],
  ["M9", 105.620, 64.160],
  ["M9", 110.620, 52.160],
  ["M9", 110.620, 55.160],
  ["M9", 110.620, 58.160],
  ["M9", 110.620, 61.160],
  ["M9", 110.620, 64.160],
  ["M9", 115.620, 52.160],
  ["M9", 115.620, 55.160],
  ["M9", 115.620, 58.160],
  ["M9", 115.620, 61.160],
  ["M9", 115.620, 64.160],
  ["M9", 105.620, 102.160],
  ["M9", 105.620, 105.160],
  ["M9", 105.620, 108.160],
  ["M9", 105.620, 111.160],
  ["M9", 105.620, 114.160],
  ["M9", 110.620, 102.160],
  ["M9", 110.620, 105.160],
  ["M9", 110.620, 108.160],
  ["M9", 110.620, 111.160],
  ["M9", 110.620, 114.160],
  ["M9", 115.620, 102.160],
  ["M9", 115.620, 105.160],
  ["M9", 115.620, 108.160],
  ["M9", 115.620, 111.160],
  ["M9", 115.620, 114.160],
  ["M9", 105.620, 152.160],
  ["M9", 105.620, 155.160],
  ["M9", 105.620, 158.160],
  ["M9", 105.620, 161.160],
  ["M9", 105.620, 164.160],
  ["M9", 110.620, 152.160],
  ["M9", 110.620, 155.160],
  ["M9", 110.620, 158.160],
  ["M9", 110.620, 161.160],
  ["M9", 110.620, 164.160],
  ["M9", 115.620, 152.160],
  ["M9", 115.620, 155.160],
  ["M9", 115.620, 158.160],
  ["M9", 115.620, 161.160],
  ["M9", 115.620, 164.160],
  ["M9", 155.620, 2.160],
  ["M9", 155.620, 5.160],
  ["M9", 155.620, 8.160],
  ["M9", 155.620, 11.160],
  ["M9", 155.620, 14.160],
  ["M9", 160.620, 2.160],
  ["M9", 160.620, 5.160],
  ["M9", 160.620, 8.160],
  ["M9", 160.620, 11.160],
  ["M9", 160.620, 14.160],
  ["M9", 165.620, 2.160],
  ["M9", 165.620, 5.160],
  ["M9", 165.620, 8.160],
  ["M9", 165.620, 11.160],
  ["M9", 165.620, 14.160],
  ["M9", 155.620, 52.160],
  ["M9", 155.620, 55.160],
  ["M9", 155.620, 58.160],
  ["M9", 155.620, 61.160],
  ["M9", 155.620, 64.160],
  ["M9", 160.620, 52.160],
  ["M9", 160.620, 55.160],
  ["M9", 160.620, 58.160],
  ["M9", 160.620, 61.160],
  ["M9", 160.620, 64.160],
  ["M9", 165.620, 52.160],
  ["M9", 165.620, 55.160],
  ["M9", 165.620, 58.160],
  ["M9", 165.620, 61.160],
  ["M9", 165.620, 64.160],
  ["M9", 155.620, 102.160],
  ["M9", 155.620, 105.160],
  ["M9", 155.620, 108.160],
  ["M9", 155.620, 111.160],
  ["M9", 155.620, 114.160],
  ["M9", 160.620, 102.160],
  ["M9", 160.620, 105.160],
  ["M9", 160.620, 108.160],
  ["M9", 160.620, 111.160],
  ["M9", 160.620, 114.160],
  ["M9", 165.620, 102.160],
  ["M9", 165.620, 105.160],
  ["M9", 165.620, 108.160],
  ["M9", 165.620, 111.160],
  ["M9", 165.620, 114.160],
  ["M9", 155.620, 152.160],
  ["M9", 155.620, 155.160],
  ["M9", 155.620, 158.160],
  ["M9", 155.620, 161.160],
  ["M9", 155.620, 164.160],
  ["M9", 160.620, 152.160],
  ["M9", 160.620, 155.160],
  ["M9", 160.620, 158.160],
  ["M9", 160.620, 161.160],
  ["M9", 160.620, 164.160],
  ["M9", 165.620, 152.160],
  ["M9", 165.620, 155.160],
  ["M9", 165.620, 158.160],
  ["M9", 165.620, 161.160],
  ["M9", 165.620, 164.160],
  ["M9", 205.620, 2.160],
  ["M9", 205.620, 5.160],
  ["M9", 205.620, 8.160],
  ["M9", 205.620, 11.160],
  ["M9", 205.620, 14.160],
  ["M9", 210.620, 2.160],
  ["M9", 210.620, 5.160],
  ["M9", 210.620, 8.160],
  ["M9", 210.620, 11.160],
  ["M9", 210.620, 14.160],
  ["M9", 215.620, 2.160],
  ["M9", 215.620, 5.160],
  ["M9", 215.620, 8.160],
  ["M9", 215.620, 11.160],
  ["M9", 215.620, 14.160],
  ["M9", 205.620, 52.160],
  ["M9", 205.620, 55.160],
  ["M9", 205.620, 58.160],
  ["M9", 205.620, 61.160],
  ["M9", 205.620, 64.160],
  ["M9", 210.620, 52.160],
  ["M9", 210.620, 55.160],
  ["M9", 210.620, 58.160],
  ["M9", 210.620, 61.160],
  ["M9", 210.620, 64.160],
  ["M9", 215.620, 52.160],
  ["M9", 215.620, 55.160],
  ["M9", 215.620, 58.160],
  ["M9", 215.620, 61.160],
  ["M9", 215.620, 64.160],
  ["M9", 205.620, 102.160],
  ["M9", 205.620, 105.160],
  ["M9", 205.620, 108.160],
  ["M9", 205.620, 111.160],
  ["M9", 205.620, 114.160],
  ["M9", 210.620, 102.160],
  ["M9", 210.620, 105.160],
  ["M9", 210.620, 108.160],
  ["M9", 210.620, 111.160],
  ["M9", 210.620, 114.160],
  ["M9", 215.620, 102.160],
  ["M9", 215.620, 105.160],
  ["M9", 215.620, 108.160],
  ["M9", 215.620, 111.160],
  ["M9", 215.620, 114.160],
  ["M9", 205.620, 152.160],
  ["M9", 205.620, 155.160],
  ["M9", 205.620, 158.160],
  ["M9", 205.620, 161.160],
  ["M9", 205.620, 164.160],
  ["M9", 210.620, 152.160],
  ["M9", 210.620, 155.160],
  ["M9", 210.620, 158.160],
  ["M9", 210.620, 161.160],
  ["M9", 210.620, 164.160],
  ["M9", 215.620, 152.160],
  ["M9", 215.620, 155.160],
  ["M9", 215.620, 158.160],
  ["M9", 215.620, 161.160],
  ["M9", 215.620, 164.160]
]
sources.VSS = [
  ["M9", 28.120, 27.160],
  ["M9", 28.120, 30.160],
  ["M9", 28.120, 33.160],
  ["M9", 28.120, 36.160],
  ["M9", 28.120, 39.160],
  ["M9", 33.120, 27.160],
  ["M9", 33.120, 30.160],
  ["M9", 33.120, 33.160],
  ["M9", 33.120, 36.160],
  ["M9", 33.120, 39.160],
  ["M9", 38.120, 27.160],
  ["M9", 38.120, 30.160],
  ["M9", 38.120, 33.160],
  ["M9", 38.120, 36.160],
  ["M9", 38.120, 39.160],
  ["M9", 43.120, 27.160],
  ["M9", 43.120, 30.160],
  ["M9", 43.120, 33.160],
  ["M9", 43.120, 36.160],
  ["M9", 43.120, 39.160],
  ["M9", 28.120, 77.160],
  ["M9", 28.120, 80.160],
  ["M9", 28.120, 83.160],
  ["M9", 28.120, 86.160],
  ["M9", 28.120, 89.160],
  ["M9", 33.120, 77.160],
  ["M9", 33.120, 80.160],
  ["M9", 33.120, 83.160],
  ["M9", 33.120, 86.160],
  ["M9", 33.120, 89.160],
  ["M9", 38.120, 77.160],
  ["M9", 38.120, 80.160],
  ["M9", 38.120, 83.160],
  ["M9", 38.120, 86.160],
  ["M9", 38.120, 89.160],
  ["M9", 43.120, 77.160],
  ["M9", 43.120, 80.160],
  ["M9", 43.120, 83.160],
  ["M9", 43.120, 86.160],
  ["M9", 43.120, 89.160],
  ["M9", 28.120, 127.160],
  ["M9", 28.120, 130.160],
  ["M9", 28.120, 133.160],
  ["M9", 28.120, 136.160],
  ["M9", 28.120, 139.160],
  ["M9", 33.120, 127.160],
  ["M9", 33.120, 130.160],
  ["M9", 33.120, 133.160],
  ["M9", 33.120, 136.160],
  ["M9", 33.120, 139.160],
  ["M9", 38.120, 127.160],
  ["M9", 38.120, 130.160],
  ["M9", 38.120, 133.160],
  ["M9", 38.120, 136.160],
  ["M9", 38.120, 139.160],
  ["M9", 43.120, 127.160],
  ["M9", 43.120, 130.160],
  ["M9", 43.120, 133.160],
  ["M9", 43.120, 136.160],
  ["M9", 43.120, 139.160],
  ["M9", 78.120, 27.160],
  ["M9", 78.120, 30.160],
  ["M9", 78.120, 33.160],
  ["M9", 78.120, 36.160],
  ["M9", 78.120, 39.160],
  ["M9", 83.120, 27.160],
  ["M9", 83.120, 30.160],
  ["M9", 83.120, 33.160],
  ["M9", 83.120, 36.160],
  ["M9", 83.120, 39.160],
  ["M9", 88.120, 27.160],
  ["M9", 88.120, 30.160],
  ["M9", 88.120, 33.160],
  ["M9", 88.120, 36.160],
  ["M9", 88.120, 39.160],
  ["M9", 93.120, 27.160],
  ["M9", 93.120, 30.160],
  ["M9", 93.120, 33.160],
  ["M9", 93.120, 36.160],
  ["M9", 93.120, 39.160],
  ["M9", 78.120, 77.160],
  ["M9", 78.120, 80.160],
  ["M9", 78.120, 83.160],
  ["M9", 78.120, 86.160],
  ["M9", 78.120, 89.160],
  ["M9", 83.120, 77.160],
  ["M9", 83.120, 80.160],
  ["M9", 83.120, 83.160],
  ["M9", 83.120, 86.160],
  ["M9", 83.120, 89.160],
  ["M9", 88.120, 77.160],
  ["M9", 88.120, 80.160],
  ["M9", 88.120, 83.160],
  ["M9", 88.120, 86.160],
  ["M9", 88.120, 89.160],
  ["M9", 93.120, 77.160],
  ["M9", 93.120, 80.160],
  ["M9", 93.120, 83.160],
  ["M9", 93.120, 86.160],
  ["M9", 93.120, 89.160],
  ["M9", 78.120, 127.160],
  ["M9", 78.120, 130.160],
  ["M9", 78.120, 133.160],
  ["M9", 78.120, 136.160],
  ["M9", 78.120, 139.160],
  ["M9", 83.120, 127.160],
  ["M9", 83.120, 130.160],
  ["M9", 83.120, 133.160],
  ["M9", 83.120, 136.160],
  ["M9", 83.120, 139.160],
  ["M9", 88.120, 127.160],
  ["M9", 88.120, 130.160],
  ["M9", 88.120, 133.160],
  ["M9", 88.120, 136.160],
  ["M9", 88.120, 139.160],
  ["M9", 93.120, 127.160],
  ["M9", 93.120, 130.160],
  ["M9", 93.120, 133.160],
  ["M9", 93.120, 136.160],
  ["M9", 93.120, 139.160],
  ["M9", 128.120, 27.160],
  ["M9", 128.120, 30.160],
  ["M9", 128.120, 33.160],
  ["M9", 128.120, 36.160],
  ["M9", 128.120, 39.160],
  ["M9", 133.120, 27.160],
  ["M9", 133.120, 30.160],
  ["M9", 133.120, 33.160],
  ["M9", 133.120, 36.160],
  ["M9", 133.120, 39.160],
  ["M9", 138.120, 27.160],
  ["M9", 138.120, 30.160],
  ["M9", 138.120, 33.160],
  ["M9", 138.120, 36.160],
  ["M9", 138.120, 39.160],
  ["M9", 143.120, 27.160],
  ["M9", 143.120, 30.160],
  ["M9", 143.120, 33.160],
  ["M9", 143.120, 36.160],
  ["M9", 143.120, 39.160],
  ["M9", 128.120, 77.160],
  ["M9", 128.120, 80.160],
  ["M9", 128.120, 83.160],
  ["M9", 128.120, 86.160],
  ["M9", 128.120, 89.160],
  ["M9", 133.120, 77.160],
  ["M9", 133.120, 80.160],
  ["M9", 133.120, 83.160],
  ["M9", 133.120, 86.160],
  ["M9", 133.120, 89.160],
  ["M9", 138.120, 77.160],
  ["M9", 138.120, 80.160],
  ["M9", 138.120, 83.160],
  ["M9", 138.120, 86.160],
  ["M9", 138.120, 89.160],
  ["M9", 143.120, 77.160],
  ["M9", 143.120, 80.160],
  ["M9", 143.120, 83.160],
  ["M9", 143.120, 86.160],
  ["M9", 143.120, 89.160],
  ["M9", 128.120, 127.160],
  ["M9", 128.120, 130.160],
  ["M9", 128.120, 133.160],
  ["M9", 128.120, 136.160],
  ["M9", 128.120, 139.160],
  ["M9", 133.120, 127.160],
  ["M9", 133.120, 130.160],
  ["M9", 133.120, 133.160],
  ["M9", 133.120, 136.160],
  ["M9", 133.120, 139.160],
  ["M9", 138.120, 127.160],
  ["M9", 138.120, 130.160],
  ["M9", 138.120, 133.160],
  ["M9", 138.120, 136.160],
  ["M9", 138.120, 139.160],
  ["M9", 143.120, 127.160],
  ["M9", 143.120, 130.160],
  ["M9", 143.120, 133.160],
  ["M9", 143.120, 136.160],
  ["M9", 143.120, 139.160],
  ["M9", 178.120, 27.160],
  ["M9", 178.120, 30.160],
  ["M9", 178.120, 33.160],
  ["M9", 178.120, 36.160],
  ["M9", 178.120, 39.160],
  ["M9", 183.120, 27.160],
  ["M9", 183.120, 30.160],
  ["M9", 183.120, 33.160],
  ["M9", 183.120, 36.160],
  ["M9", 183.120, 39.160],
  ["M9", 188.120, 27.160],
  ["M9", 188.120, 30.160],
  ["M9", 188.120, 33.160],
  ["M9", 188.120, 36.160],
  ["M9", 188.120, 39.160],
  ["M9", 193.120, 27.160],
  ["M9", 193.120, 30.160],
  ["M9", 193.120, 33.160],
  ["M9", 193.120, 36.160],
  ["M9", 193.120, 39.160],
  ["M9", 178.120, 77.160],
  ["M9", 178.120, 80.160],
  ["M9", 178.120, 83.160],
  ["M9", 178.120, 86.160],
  ["M9", 178.120, 89.160],
  ["M9", 183.120, 77.160],
  ["M9", 183.120, 80.160],
  ["M9", 183.120, 83.160],
  ["M9", 183.120, 86.160],
  ["M9", 183.120, 89.160],
  ["M9", 188.120, 77.160],
  ["M9", 188.120, 80.160],
  ["M9", 188.120, 83.160],
  ["M9", 188.120, 86.160],
  ["M9", 188.120, 89.160],
  ["M9", 193.120, 77.160],
  ["M9", 193.120, 80.160],
  ["M9", 193.120, 83.160],
  ["M9", 193.120, 86.160],
  ["M9", 193.120, 89.160],
  ["M9", 178.120, 127.160],
  ["M9", 178.120, 130.160],
  ["M9", 178.120, 133.160],
  ["M9", 178.120, 136.160],
  ["M9", 178.120, 139.160],
  ["M9", 183.120, 127.160],
  ["M9", 183.120, 130.160],
  ["M9", 183.120, 133.160],
  ["M9", 183.120, 136.160],
  ["M9", 183.120, 139.160],
  ["M9", 188.120, 127.160],
  ["M9", 188.120, 130.160],
  ["M9", 188.120, 133.160],
  ["M9", 188.120, 136.160],
  ["M9", 188.120, 139.160],
  ["M9", 193.120, 127.160],
  ["M9", 193.120, 130.160],
  ["M9", 193.120, 133.160],
  ["M9", 193.120, 136.160],
  ["M9", 193.120, 139.160],
  ["M9", 228.120, 27.160],
  ["M9", 228.120, 30.160],
  ["M9", 228.120, 33.160],
  ["M9", 228.120, 36.160],
  ["M9", 228.120, 39.160],
  ["M9", 233.120, 27.160],
  ["M9", 233.120, 30.160],
  ["M9", 233.120, 33.160],
  ["M9", 233.120, 36.160],
  ["M9", 233.120, 39.160],
  ["M9", 238.120, 27.160],
  ["M9", 238.120, 30.160],
  ["M9", 238.120, 33.160],
  ["M9", 238.120, 36.160],
  ["M9", 238.120, 39.160],
  ["M9", 243.120, 27.160],
  ["M9", 243.120, 30.160],
  ["M9", 243.120, 33.160],
  ["M9", 243.120, 36.160],
  ["M9", 243.120, 39.160],
  ["M9", 228.120, 77.160],
  ["M9", 228.120, 80.160],
  ["M9", 228.120, 83.160],
  ["M9", 228.120, 86.160],
  ["M9", 228.120, 89.160],
  ["M9", 233.120, 77.160],
  ["M9", 233.120, 80.160],
  ["M9", 233.120, 83.160],
  ["M9", 233.120, 86.160],
  ["M9", 233.120, 89.160],
  ["M9", 238.120, 77.160],
  ["M9", 238.120, 80.160],
  ["M9", 238.120, 83.160],
  ["M9", 238.120, 86.160],
  ["M9", 238.120, 89.160],
  ["M9", 243.120, 77.160],
  ["M9", 243.120, 80.160],
  ["M9", 243.120, 83.160],
  ["M9", 243.120, 86.160],
  ["M9", 243.120, 89.160],
  ["M9", 228.120, 127.160],
  ["M9", 228.120, 130.160],
  ["M9", 228.120, 133.160],
  ["M9", 228.120, 136.160],
  ["M9", 228.120, 139.160],
  ["M9", 233.120, 127.160],
  ["M9", 233.120, 130.160],
  ["M9", 233.120, 133.160],
  ["M9", 233.120, 136.160],
  ["M9", 233.120, 139.160],
  ["M9", 238.120, 127.160],
  ["M9", 238.120, 130.160],
  ["M9", 238.120, 133.160],
  ["M9", 238.120, 136.160],
  ["M9", 238.120, 139.160],
  ["M9", 243.120, 127.160],
  ["M9", 243.120, 130.160],
  ["M9", 243.120, 133.160],
  ["M9", 243.120, 136.160],
  ["M9", 243.120, 139.160]
]
