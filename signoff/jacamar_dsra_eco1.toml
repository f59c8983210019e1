# Jacamar-DSRA sign-off of engineering change 1: zero-length descriptors
# dropped, made in the metal layers on the routed base with spare cells
include = ["signoff/jacamar_dsra_eco1.limits.toml", "signoff/jacamar_dsra_common.toml"]
design = "eco/design.json"

# The patched RTL as synthesized with the release settings, and the ECO
# layout
[files]
synth = "build/jacamar_dsra_eco1/synth.v"
def = "build/jacamar_dsra_eco1/6_final.def"
gds = "build/jacamar_dsra_eco1/6_final.gds"

# What the ECO keeps of the routed base: everything below the metal
[frozen]
start = "build/jacamar_dsra/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

# Committed abstract and timing models, which make views-commit copies from
# the build
[[rebuilt]]
committed = "views/jacamar_dsra.lef"
built = "build/jacamar_dsra_eco1/views/jacamar_dsra.lef"

[[rebuilt]]
committed = "views/jacamar_dsra_*.lib"
built = "build/jacamar_dsra_eco1/views/jacamar_dsra_*.lib"

# The patched bench fails on the frozen RTL
[[fault]]
name = "frozen_rtl"
build = "cp rtl/dsra_steering.sv build/jacamar_dsra_eco1/src/rtl/dsra_steering.sv"
fails = "bench"
