# Engineering change 1 in metal, on the routed base
#
# Not part of the build. The 800 MHz hand-off is now laid out from the RTL
# patched with every change in eco/. These rules made engineering change 1
# in the metal layers of the release 1.1 layout up to release 1.7 and run as
# an include of eco/eco.mk at that release's commit, 275b2f2.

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

