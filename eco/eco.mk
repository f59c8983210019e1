# Engineering change 1: zero-length descriptors dropped
#
# The release 1.1 RTL and bench stay as they are. This include patches a
# copy of them in the build folder, synthesizes the patched RTL with the
# release settings and changes the routed release 1.1 database into the
# change's layout.

ECO := jacamar_dsra_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(ECO).toml
ECO_DESIGN := eco/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(BENCH_FILES) $(wildcard tb/*.svh))
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-synth

# Patched copies of the frozen RTL and bench
eco-sources: $(ECO_RTL) $(ECO_BENCH)

$(ECO_RTL) $(ECO_BENCH) &: $(RTL) $(BENCH_FILES) $(wildcard tb/*.svh) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Synthesis of the patched RTL with the release settings
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(filter-out $(RTL),$(SYNTH_INPUTS)) $(ECO_RTL)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: synthesis of the patched RTL, log in $(ECO_BUILD)/logs/synth.log"
	@$(RUN_IF_CHANGED) tools/synth.sh $(ECO_BUILD) constraints/func.sdc $(ECO_RTL) > $(ECO_BUILD)/logs/synth.log 2>&1 || \
	  { grep -E 'ERROR' $(ECO_BUILD)/logs/synth.log | head -20; echo "eco: synthesis failed"; exit 1; }
	@grep -E '^synth:' $(ECO_BUILD)/logs/synth.log
