# Hold repair measurement

HOLD_DIR := $(LAYOUT_BUILD)/checks/hold
HOLD_NETLIST ?= $(LAYOUT_BUILD)/6_final.v
HOLD_DEF ?= $(LAYOUT_BUILD)/6_final.def
HOLD_SPEF ?= $(LAYOUT_BUILD)/6_final.spef
HOLD_CHAINS ?= $(LAYOUT_BUILD)/scan_chains.txt
HOLD_MODES := func shift bist
HOLD_THREADS ?= 2
MEASURE_HOLD = $(PYTHON) scripts/measure_hold.py --netlist $(HOLD_NETLIST) --chains $(HOLD_CHAINS) --out $(HOLD_DIR)

.PHONY: hold-report

# Count hold buffers by path class and list the worst hold paths of each mode
hold-report: $(HOLD_DIR)/summary.txt

# Trace every hold buffer to its driver and loads
$(HOLD_DIR)/traced.tsv: $(HOLD_NETLIST) $(HOLD_CHAINS) scripts/measure_hold.py scripts/netlist.py
	@$(MEASURE_HOLD) classify

$(HOLD_DIR)/shared.txt: $(HOLD_DIR)/traced.tsv ;

# Time each mode at the fast corner in a session of its own
$(HOLD_DIR)/%_through.tsv: $(HOLD_DEF) $(HOLD_SPEF) $(HOLD_DIR)/shared.txt scripts/measure_hold.tcl \
    scripts/load_layout.tcl $(SDC)
	@mkdir -p $(@D)
	@echo "hold: $* mode at the fast corner, log in $(HOLD_DIR)/$*.log"
	@CHECK_DEF=$(HOLD_DEF) CHECK_SPEF=$(HOLD_SPEF) CHECK_CORNERS=fast:FF CHECK_MODE=$* \
	  CHECK_SDC=constraints/$*.sdc HOLD_DIR=$(HOLD_DIR) HOLD_SHARED=$(HOLD_DIR)/shared.txt \
	  $(OPENROAD) -no_init -threads $(HOLD_THREADS) -exit scripts/measure_hold.tcl > $(HOLD_DIR)/$*.log 2>&1 || \
	  { grep -E '^measure_hold' $(HOLD_DIR)/$*.log; exit 2; }
	@grep -E '^(measure_hold|worst slack)' $(HOLD_DIR)/$*.log

$(HOLD_DIR)/%_endpoints.tsv: $(HOLD_DIR)/%_through.tsv ;

# Run the sessions one at a time, so that make -j stays within the block's
# share of the machine
$(HOLD_DIR)/shift_through.tsv: | $(HOLD_DIR)/func_through.tsv
$(HOLD_DIR)/bist_through.tsv: | $(HOLD_DIR)/shift_through.tsv

# Join the traces and the timing
$(HOLD_DIR)/summary.txt: $(HOLD_DIR)/traced.tsv $(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/$(mode)_through.tsv)
	@$(MEASURE_HOLD) report --modes $(HOLD_MODES)
