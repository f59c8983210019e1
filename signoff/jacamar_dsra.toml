# Jacamar-DSRA sign-off
include = ["signoff/jacamar_dsra.limits.toml", "signoff/jacamar_dsra_common.toml"]
design = "design.json"

[files]
synth = "build/jacamar_dsra/synth.v"
def = "build/jacamar_dsra/6_final.def"
gds = "build/jacamar_dsra/6_final.gds"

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
committed = "views/base-with-spares/jacamar_dsra.lef"
built = "build/jacamar_dsra/views/jacamar_dsra.lef"

[[rebuilt]]
committed = "views/base-with-spares/jacamar_dsra_*.lib"
built = "build/jacamar_dsra/views/jacamar_dsra_*.lib"

# A command that meets a timer sweep's start pulse must abandon the sweep
[[fault]]
patch = "tests/faults/sweep_start_kept.patch"
fails = "bench"
