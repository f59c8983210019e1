# Jacamar-DSRA sign-off of the 900 MHz grade, with engineering changes 1
# and 2 synthesized in
include = ["signoff/jacamar_dsra_900.limits.toml", "signoff/jacamar_dsra_common.toml"]
design = "build/jacamar_dsra_900/design.json"

[files]
synth = "build/jacamar_dsra_900/synth.v"
def = "build/jacamar_dsra_900/6_final.def"
gds = "build/jacamar_dsra_900/6_final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# Engineering change 2 gates the ring access request with the synchronized
# ring reset, whose path enters the request synchronizer too. The base has
# no such path, so the entry stands here and not in the shared settings.
[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.r[1]"]
to = ["u_config_regs.u_request_sync.*"]
modes = ["func", "bist"]
reason = "the synchronized ring reset withdraws the ring access request in front of the request synchronizer"

# Committed abstract and timing models, which make views-commit copies from
# the build
[[rebuilt]]
committed = "views/grade-900/jacamar_dsra.lef"
built = "build/jacamar_dsra_900/views/jacamar_dsra.lef"

[[rebuilt]]
committed = "views/grade-900/jacamar_dsra_*.lib"
built = "build/jacamar_dsra_900/views/jacamar_dsra_*.lib"

# The patched bench fails on the frozen RTL
[[fault]]
name = "frozen_rtl"
build = "cp rtl/dsra_steering.sv build/jacamar_dsra_eco1/src/rtl/dsra_steering.sv"
fails = "bench"

# The patched bench fails on the frozen ring node and on the frozen grant
# queue, whose handshake outputs stay up after a reset pin falls
[[fault]]
name = "frozen_ring_node"
build = "cp rtl/dsra_ring_node.sv build/jacamar_dsra_eco1/src/rtl/dsra_ring_node.sv"
fails = "bench"

[[fault]]
name = "frozen_grant_queue"
build = "cp rtl/dsra_grant_queue.sv build/jacamar_dsra_eco1/src/rtl/dsra_grant_queue.sv"
fails = "bench"

# The patched bench times the first ready edge after each reset that it
# releases at a falling clock edge
[[fault]]
name = "late_reset_release"
build = "patch -p1 -s -d build/jacamar_dsra_eco1/src < tests/faults/late_reset_release.patch"
fails = "bench"
