# Engineering change 1: zero-length descriptors dropped
#
# The frozen RTL and bench stay as they are. This include patches a copy of
# them in the build folder, synthesizes the patched RTL for sign-off's
# comparison, and changes the routed base into the change's layout in the
# metal layers alone.

ECO := jacamar_dsra_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(ECO).toml
ECO_DESIGN := eco/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(FROZEN_RTL))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(FROZEN_BENCH) $(wildcard tb/*.svh))
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-synth

# Patched copies of the frozen RTL and bench
eco-sources: $(ECO_RTL) $(ECO_BENCH)

$(ECO_RTL) $(ECO_BENCH) &: $(FROZEN_RTL) $(FROZEN_BENCH) $(wildcard tb/*.svh) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Synthesis of the patched RTL with the release settings
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(filter-out $(FROZEN_RTL),$(SYNTH_INPUTS)) $(ECO_RTL)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: synthesis of the patched RTL, log in $(ECO_BUILD)/logs/synth.log"
	@$(RUN_IF_CHANGED) tools/synth.sh $(ECO_BUILD) constraints/func.sdc $(ECO_RTL) > $(ECO_BUILD)/logs/synth.log 2>&1 || \
	  { grep -E 'ERROR' $(ECO_BUILD)/logs/synth.log | head -20; echo "eco: synthesis failed"; exit 1; }
	@grep -E '^synth:' $(ECO_BUILD)/logs/synth.log

# ECO layout from the routed base, in the metal layers alone
ECO_SETTINGS := eco/eco1.tcl
ECO_REGISTERS = $(shell echo 'source $(ECO_SETTINGS); puts $$eco_registers' | tclsh)

.PHONY: eco
eco: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/synth.v

# Start from a copy of the routed block
$(ECO_BUILD)/start.odb: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/start.odb $(BUILD)/synth/synth_registers.tsv $(LAYOUT_SETUP) \
    flow/eco_metal.tcl flow/spare_plan.json $(ECO_SETTINGS)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: ECO stage, log in $(ECO_BUILD)/logs/6_final.log"
	@ECO_SETTINGS=$(ECO_SETTINGS) ECO_REGISTER_FILE=$(BUILD)/synth/synth_registers.tsv BUILD_DIR=$(ECO_BUILD) \
	  $(PNR) flow/eco_metal.tcl > $(ECO_BUILD)/logs/6_final.log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/logs/6_final.log; echo "eco: ECO stage failed"; exit 1; }
	@grep -E '^(eco:|worst slack|tns)' $(ECO_BUILD)/logs/6_final.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.sdc $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb ;

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/6_final.def $@

# The chains stay as they were
$(ECO_BUILD)/scan_chains.txt: $(BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Equivalence with the routed release 1.1 netlist, which must differ at
# exactly the changed registers
.PHONY: eco-equiv eco-equiv-bad eco-test-patterns eco-fault-sim eco-pattern-checks
eco-equiv: $(ECO_BUILD)/equiv/changed.txt

$(ECO_BUILD)/equiv/changed.txt: $(BUILD)/6_final.v $(ECO_BUILD)/6_final.v $(BUILD)/synth/synth_registers.tsv \
    tools/eco_equiv.sh tools/cut_data.py $(ECO_SETTINGS)
	@tools/eco_equiv.sh $(ECO_BUILD)/equiv $(BUILD)/6_final.v $(ECO_BUILD)/6_final.v \
	  $(BUILD)/synth/synth_registers.tsv $(foreach r,$(ECO_REGISTERS),'$(r)') > $(ECO_BUILD)/logs/equiv.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/logs/equiv.log; exit $$status

# The same comparison with a wrong register named, which it must refuse
eco-equiv-bad: $(ECO_BUILD)/6_final.v
	@tools/eco_equiv.sh $(ECO_BUILD)/equiv_bad $(BUILD)/6_final.v $(ECO_BUILD)/6_final.v \
	  $(BUILD)/synth/synth_registers.tsv 'u_steering.r[38]' > $(ECO_BUILD)/logs/equiv_bad.log 2>&1; status=$$?; \
	  tail -n 3 $(ECO_BUILD)/logs/equiv_bad.log; \
	  if [ $$status -eq 1 ]; then echo "eco-equiv-bad: refused, as it must"; \
	  else echo "eco-equiv-bad: exit code $$status where 1 was due"; exit 1; fi

# Views, own checks and floorplan check of the ECO layout
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(ECO_BUILD) CHECK_IR_DIR=build/signoff/$(ECO)/ir \
  ACTIVITY_DESIGN=$(ECO_DESIGN) ACTIVITY_BENCH="$(ECO_BENCH)" VIEWS_COMMIT_DIR=views
.PHONY: eco-views eco-views-commit eco-handoff-docs eco-own-checks eco-check-floorplan eco-hold-report eco-clock-report
eco-views: eco $(ECO_BUILD)/scan_chains.txt
	$(ECO_MAKE) views

eco-views-commit: eco-views
	$(ECO_MAKE) views-commit

eco-own-checks: eco $(ECO_BUILD)/scan_chains.txt eco-sources
	$(ECO_MAKE) own-checks

eco-hold-report: eco $(ECO_BUILD)/scan_chains.txt
	$(ECO_MAKE) hold-report

eco-clock-report:
	$(ECO_MAKE) clock-report

eco-check-floorplan: eco $(ECO_BUILD)/scan_chains.txt $(BUILD)/power_sources.toml
	$(PYTHON) scripts/check_floorplan --def $(ECO_BUILD)/6_final.def --chains $(ECO_BUILD)/scan_chains.txt \
	  --sources $(BUILD)/power_sources.toml --config $(COMMON_CONFIG) --decap-plan flow/decap_plan.json

# Hand-off pages and the README's picture from the ECO layout
eco-handoff-docs: $(ECO_BUILD)/6_final.png
	$(ECO_MAKE) handoff-docs doc/layout.png

$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/6_final.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ECO_BUILD)/logs/picture_6_final.log 2>&1

# Patterns of the ECO layout, the 800 MHz hand-off
eco-test-patterns: eco $(ECO_BUILD)/scan_chains.txt
	$(ECO_MAKE) test-patterns

eco-fault-sim: eco $(ECO_BUILD)/scan_chains.txt
	$(ECO_MAKE) fault-sim

eco-pattern-checks: eco $(ECO_BUILD)/scan_chains.txt
	$(ECO_MAKE) pattern-checks

# Bad-input cases of the pattern checks on the ECO layout's own patterns
.PHONY: eco-bad-cases
eco-bad-cases: eco $(ECO_BUILD)/scan_chains.txt
	$(ECO_MAKE) check-patterns-bad cross-check-bad
