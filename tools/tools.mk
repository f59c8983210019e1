# Tool commands and the rules that run them

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Redo a stage only when the content of its inputs changed
RUN_IF_CHANGED = scripts/run_if_changed $@ -- $^ --

# Run one flow script in the router, from the repository root, with the
# router's own options
export ROUTER_SETTINGS := tools/router_settings.tcl
PNR = $(RUN_IF_CHANGED) $(ROUTER) -threads 4 -no_splash -exit

# Synthesis
SYNTH_INPUTS := design.json $(RTL) $(SDC) $(CORE_PERIOD_FILE) tools/synth.sh tools/synth.tcl tools/synth_setup.tcl \
  tools/synth_clock_mux.tcl tools/clock_mux_bypass.sv tools/clock_muxes.py

$(BUILD)/synth.v: $(SYNTH_INPUTS)
	@mkdir -p $(BUILD)/logs
	@echo "synth: log in $(BUILD)/logs/synth.log"
	@$(RUN_IF_CHANGED) tools/synth.sh $(BUILD) constraints/func.sdc $(RTL) > $(BUILD)/logs/synth.log 2>&1 || \
	  { grep -E 'ERROR' $(BUILD)/logs/synth.log | head -20; echo "synth: failed"; exit 1; }
	@grep -E '^(synth:|Note: \[(FLOW-040|SEQ-011)\])' $(BUILD)/logs/synth.log

# RTL read by synthesis
.PHONY: lint-synthesis
lint-synthesis:
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIS) elab --top $(DESIGN) --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --blackbox fakeram_256x128 --blackbox fakeram_256x64 --blackbox fakeregfile_128x64 --blackbox fakeram7_128x64 \
	  -o $(BUILD)/logs/elaborated.sv $(RTL) macros/*.sv

# Bench on the RTL, one run for each word of SIM_RUNS
SIM_RUNS ?= +test=workload
.PHONY: sim
sim:
	@mkdir -p $(BUILD)/sim
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(BUILD)/sim/$$(echo $$run | tr -c 'a-z0-9\n' _ | sed 's/^_*//').log; \
	  echo "sim: $$run, log in $$log"; \
	  $(SIMULATOR) sim --timescale 1ns/1ps --seed 1 --threads 4 --top $(BENCH_TOP) $(addprefix -I ,$(BENCH_INC)) \
	    $(BENCH_FILES) $(MACRO_MODELS) $(RTL) -nospecify \
	    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $$run > $$log 2>&1; \
	  tail -n 1 $$log; \
	  tail -n 1 $$log | grep -q '^BENCH PASS' || failed=1; \
	done; \
	exit $$failed

# Equivalence of a netlist with the RTL, scan held in shift off
EQUIV_NETLIST ?= $(BUILD)/3_place.v
EQUIV_INPUTS := design.json $(RTL) $(EQUIV_NETLIST) $(BUILD)/synth.v tools/equiv.sh tools/remove_output.py \
  tools/clock_muxes.py tools/clock_mux_bypass.sv

$(BUILD)/equiv.passed: $(EQUIV_INPUTS)
	@mkdir -p $(BUILD)/logs
	@echo "equiv: $(EQUIV_NETLIST) against the RTL, log in $(BUILD)/logs/equiv.log"
	@$(RUN_IF_CHANGED) tools/equiv.sh $(BUILD) $(EQUIV_NETLIST) $(RTL) > $(BUILD)/logs/equiv.log 2>&1 || \
	  { tail -n 20 $(BUILD)/logs/equiv.log; echo "equiv: failed"; exit 1; }
	@tail -n 3 $(BUILD)/logs/equiv.log
