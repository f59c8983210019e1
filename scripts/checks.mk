# Project's own sign-off checks

CHECKS_DIR := $(LAYOUT_BUILD)/checks
CHECK_NETLIST ?= $(LAYOUT_BUILD)/6_final.v
CHECK_DEF ?= $(LAYOUT_BUILD)/6_final.def
CHECK_CHAINS ?= $(LAYOUT_BUILD)/scan_chains.txt
CHECK_REFERENCE ?= $(LAYOUT_BUILD)/synth.v
CHECK_SPEF ?= $(CHECKS_DIR)/parasitics/6_final.spef
CHECK_IR_DIR ?= build/signoff/$(NAME)/ir
DECAP_CELLS ?= flow/decap_cells.json
SIMULATE ?= tools/simulate
OPENROAD ?= openroad
PYTHON ?= python3
MACRO_MODELS ?= $(wildcard macros/*.sv)

CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_CHECKS := scan-shift scan-capture reset-x clock-slew clock-skew utilization vt-mix clock-gating macro-idle power-ratio \
  clock-power hold-buffers ir-drop
CHECK_MODES := func shift bist
CHECK_CORNERS := slow fast typical
process_slow := SS
process_fast := FF
process_typical := TT

.PHONY: own-checks own-checks-bad $(addprefix check-,$(OWN_CHECKS)) $(addsuffix -bad,$(addprefix check-,$(OWN_CHECKS)))

# Short name of each configuration in the keys of signoff/pending
# The layout's folder is named after its configuration. The key of an own
# row is the short name and the check joined by underscores, with no colon,
# because sign-off reads a key with a colon as one of its own checks
# (grade900_clock_skew is check-clock-skew on the 900 MHz grade).
own_short_jacamar_dsra := base800
own_short_jacamar_dsra_eco1 := eco800
own_short_jacamar_dsra_900 := grade900
OWN_CONFIG ?= $(notdir $(LAYOUT_BUILD))
OWN_SHORT = $(own_short_$(OWN_CONFIG))

# Run every check, and count them even when some fail
# A check that fails with its row in signoff/pending is open, as sign-off
# treats its own rows, and a listed check that passes fails, since its row
# must then go.
# Run a share of the checks where asked, such as those that need no sign-off output
OWN_SKIP ?=
OWN_ONLY ?=
OWN_RUN = $(if $(OWN_ONLY),$(filter $(OWN_ONLY),$(OWN_CHECKS)),$(filter-out $(OWN_SKIP),$(OWN_CHECKS)))
OWN_PENDING = grep -q "^$(OWN_SHORT)_$$(echo $$check | tr - _)[[:space:]]" signoff/pending
own-checks:
	@if [ -z "$(OWN_SHORT)" ]; then \
	  echo "own-checks: no short name for configuration $(OWN_CONFIG), so its rows in signoff/pending cannot be found"; \
	  exit 2; \
	fi
	@passed=0; failed=0; open=0; failures=""; opened=""; \
	for check in $(OWN_RUN); do \
	  echo "own-checks: check-$$check"; \
	  if $(CHECKS_MAKE) check-$$check; then \
	    if $(OWN_PENDING); then \
	      echo "own-checks: check-$$check passes, so its row in signoff/pending must go"; \
	      failed=$$((failed + 1)); failures="$$failures $$check"; \
	    else passed=$$((passed + 1)); fi; \
	  elif $(OWN_PENDING); then open=$$((open + 1)); opened="$$opened $$check"; \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "own-checks: failed:$${failures:- none}; open, on the pending list:$${opened:- none}"; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# Show that every check refuses its bad input
own-checks-bad:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(CHECKS_MAKE) check-$$check-bad; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Succeed only where the check judges its bad input and fails it
# $(1) names the check and $(2) is its command on the bad input. Exit code
# 1 is a judged failure, and 2 a check that could not run, which proves
# nothing here.
define expect_failure
	@mkdir -p $(CHECKS_DIR)/bad
	@$(2) > $(CHECKS_DIR)/bad/$(1).log 2>&1; status=$$?; \
	tail -n 3 $(CHECKS_DIR)/bad/$(1).log; \
	if [ $$status -eq 1 ]; then echo "$@: refused, as it must"; \
	else echo "$@: exit code $$status where 1 was due"; exit 1; fi
endef

# Extract parasitics from the final layout
$(CHECK_SPEF): $(CHECK_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	@echo "checks: extracting $< into $@"
	@CHECK_DEF=$< CHECK_SPEF=$@ $(OPENROAD) -no_init -threads 4 -exit scripts/extract_parasitics.tcl > $(@D)/extract.log 2>&1 || \
	  { tail -n 5 $(@D)/extract.log; exit 1; }

# Measure the clock tree in one session for each mode and corner
CLOCK_TABLES := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clock/$(mode)_$(corner).tsv))

$(CHECKS_DIR)/clock/%.tsv: $(CHECK_DEF) $(CHECK_SPEF) scripts/measure_clock_tree.tcl scripts/load_layout.tcl $(SDC)
	@mkdir -p $(@D)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	echo "checks: clock tree in $$mode mode at the $$corner corner"; \
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNERS="$$corner:$(process_$(word 2,$(subst _, ,$*)))" \
	  CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc CHECK_OUT=$@ \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/measure_clock_tree.tcl > $(@D)/$*.log 2>&1 || \
	  { grep -E '^measure_clock_tree' $(@D)/$*.log; exit 1; }

# Delay from each reset pin's fall to the outputs that fall with it, in one
# session for each corner. The base gates desc_ready and upd_ready, and
# engineering change 2 adds the grant and ring handshake outputs.
RESET_GATED := rst_n:desc_ready rst_n:upd_ready
ifneq ($(SOURCES_JSON),design.json)
RESET_GATED += rst_n:gnt0_valid rst_n:gnt1_valid rst_n:gnt2_valid ring_rst_n:ring_in_ready ring_rst_n:ring_out_valid \
  ring_rst_n:ring_out_first
endif
RESET_GATE_TABLES := $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/reset_gates/$(corner).tsv)

$(CHECKS_DIR)/reset_gates/%.tsv: $(CHECK_DEF) $(CHECK_SPEF) scripts/measure_reset_gates.tcl scripts/load_layout.tcl $(SDC)
	@mkdir -p $(@D)
	@echo "checks: reset gates at the $* corner"
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNERS="$*:$(process_$*)" CHECK_SDC=constraints/func.sdc \
	  CHECK_GATED="$(RESET_GATED)" CHECK_OUT=$@ \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/measure_reset_gates.tcl > $(@D)/$*.log 2>&1 || \
	  { grep -E '^measure_reset_gates' $(@D)/$*.log; exit 1; }

.PHONY: reset-gate-report
reset-gate-report: $(RESET_GATE_TABLES)
	@grep -h '^measure_reset_gates' $(patsubst %.tsv,%.log,$^)

# Record the bench's activity on the final netlist
ACTIVITY := $(CHECKS_DIR)/activity
ACTIVITY_DESIGN ?= $(SOURCES_JSON)
ACTIVITY_BENCH ?= $(BENCH_FILES)
RUN_ACTIVITY = $(PYTHON) scripts/run_activity.py $(CHECK_NETLIST) --work $(ACTIVITY) --simulator $(SIMULATE) \
  --macro-models $(MACRO_MODELS) --design $(ACTIVITY_DESIGN) --plusargs +period_ns=$(CORE_PERIOD_NS)
ACTIVITY_INPUTS := $(CHECK_NETLIST) $(ACTIVITY_DESIGN) $(ACTIVITY_BENCH) $(MACRO_MODELS) scripts/run_activity.py \
  scripts/cell_models.py $(SIMULATE)

$(ACTIVITY)/test_idle.json: $(ACTIVITY_INPUTS)
	@$(RUN_ACTIVITY) --test +test=idle --window idle_start_ns idle_end_ns

$(ACTIVITY)/test_quarter.json: $(ACTIVITY_INPUTS)
	@$(RUN_ACTIVITY) --test +test=quarter --window quarter_load_start_ns quarter_load_end_ns

$(ACTIVITY)/test_workload.json: $(ACTIVITY_INPUTS)
	@$(RUN_ACTIVITY) --test +test=workload --window full_load_start_ns full_load_end_ns

# Scan shift through all 16 chains
check-scan-shift:
	@$(PYTHON) scripts/check_scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan \
	  --simulator $(SIMULATE) --macro-models $(MACRO_MODELS)

check-scan-shift-bad:
	$(call expect_failure,scan-shift,$(PYTHON) scripts/check_scan_shift.py tests/cases/scan_gated_chain.v \
	  tests/cases/scan_gated_chain.txt --work $(CHECKS_DIR)/bad/scan --simulator $(SIMULATE))

# Scan capture of random patterns, against the synthesized netlist
check-scan-capture:
	@$(PYTHON) scripts/check_scan_capture.py $(CHECK_NETLIST) $(CHECK_CHAINS) --reference $(CHECK_REFERENCE) \
	  --work $(CHECKS_DIR)/scan_capture --simulator $(SIMULATE) --macro-models $(MACRO_MODELS)

check-scan-capture-bad:
	$(call expect_failure,scan-capture,$(PYTHON) scripts/check_scan_capture.py tests/cases/scan_capture_cut.v \
	  tests/cases/scan_capture_cut.txt --reference tests/cases/scan_capture_reference.v \
	  --work $(CHECKS_DIR)/bad/scan_capture --simulator $(SIMULATE))

# Control outputs known after reset, in four states
check-reset-x:
	@$(PYTHON) scripts/check_reset_x.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset --simulator $(SIMULATE) \
	  --macro-models $(MACRO_MODELS)

check-reset-x-bad:
	$(call expect_failure,reset-x,$(PYTHON) scripts/check_reset_x.py tests/cases/reset_gate_closed.v \
	  --work $(CHECKS_DIR)/bad/reset --simulator $(SIMULATE))

# Clock slew at every tree pin, each mode and corner
check-clock-slew: $(CLOCK_TABLES)
	@$(PYTHON) scripts/check_clock_slew.py $(CHECKS_DIR)/clock

check-clock-slew-bad:
	$(call expect_failure,clock-slew,$(PYTHON) scripts/check_clock_slew.py tests/cases/clock_tree_bad)

# Core clock skew and port registers, each corner
check-clock-skew: $(filter $(CHECKS_DIR)/clock/func_%,$(CLOCK_TABLES))
	@$(PYTHON) scripts/check_clock_skew.py $(CHECKS_DIR)/clock --max-skew-ps 60

check-clock-skew-bad:
	$(call expect_failure,clock-skew,$(PYTHON) scripts/check_clock_skew.py tests/cases/clock_tree_bad --max-skew-ps 60)

# Utilization and aspect of the routed block
check-utilization:
	@$(PYTHON) scripts/check_utilization.py $(CHECK_DEF)

check-utilization-bad:
	$(call expect_failure,utilization,$(PYTHON) scripts/check_utilization.py tests/cases/layout_overfull.def)

# SLVT share
check-vt-mix:
	@$(PYTHON) scripts/check_vt_mix.py $(CHECK_NETLIST)

check-vt-mix-bad:
	$(call expect_failure,vt-mix,$(PYTHON) scripts/check_vt_mix.py tests/cases/netlist_slvt_heavy.v)

# Flops behind clock gates
check-clock-gating:
	@$(PYTHON) scripts/check_clock_gating.py $(CHECK_NETLIST)

check-clock-gating-bad:
	$(call expect_failure,clock-gating,$(PYTHON) scripts/check_clock_gating.py tests/cases/netlist_free_running.v)

# Macro clocks stopped at idle
check-macro-idle: $(ACTIVITY)/test_idle.json
	@$(PYTHON) scripts/check_macro_idle.py $(CHECK_NETLIST) --idle $<

check-macro-idle-bad:
	$(call expect_failure,macro-idle,$(PYTHON) scripts/check_macro_idle.py tests/cases/macro_clock_free.v \
	  --idle tests/cases/macro_clock_free_idle.json)

# Standard-cell power at idle and quarter load
check-power-ratio: $(ACTIVITY)/test_workload.json $(ACTIVITY)/test_idle.json $(ACTIVITY)/test_quarter.json $(CHECK_SPEF)
	@$(PYTHON) scripts/check_power_ratio.py $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF) constraints/func.sdc \
	  --full $(ACTIVITY)/test_workload.json --idle $(ACTIVITY)/test_idle.json --quarter $(ACTIVITY)/test_quarter.json \
	  --work $(CHECKS_DIR)/power --decap-cells $(DECAP_CELLS)

POWER_CASE := tests/cases/power_busy_idle
check-power-ratio-bad:
	$(call expect_failure,power-ratio,$(PYTHON) scripts/check_power_ratio.py $(POWER_CASE)/design.v $(POWER_CASE)/design.def \
	  $(POWER_CASE)/design.spef $(POWER_CASE)/design.sdc --full $(POWER_CASE)/full.json --idle $(POWER_CASE)/idle.json \
	  --quarter $(POWER_CASE)/quarter.json --work $(CHECKS_DIR)/bad/power)

# Clock power and hold buffer ceilings of each grade
clock_power_mw_800 := 2.6
clock_power_mw_900 := 2.93
hold_buffers_800 := 1736
hold_buffers_900 := 1859

# Clock power at full load from the power-ratio check's report
# The report is not a target, so the check comes after that one in
# OWN_CHECKS and refuses a report older than the layout or the run.
check-clock-power:
	@$(PYTHON) scripts/check_clock_power.py $(CHECKS_DIR)/power/full.rpt --run $(ACTIVITY)/test_workload.json \
	  --period-ns $(CORE_PERIOD_NS) --max-mw $(clock_power_mw_$(GRADE)) \
	  --newer-than $(ACTIVITY)/test_workload.json $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF)

CLOCK_POWER_CASE := tests/cases/clock_power_over
check-clock-power-bad:
	$(call expect_failure,clock-power,$(PYTHON) scripts/check_clock_power.py $(CLOCK_POWER_CASE)/full.rpt \
	  --run $(CLOCK_POWER_CASE)/test_workload.json --period-ns 1.25 --max-mw $(clock_power_mw_800))

# Hold buffers of the final layout, from the hold report
check-hold-buffers: $(HOLD_DIR)/summary.txt
	@$(PYTHON) scripts/check_hold_buffers.py $< --max-buffers $(hold_buffers_$(GRADE)) --newer-than $(HOLD_NETLIST)

check-hold-buffers-bad:
	$(call expect_failure,hold-buffers,$(PYTHON) scripts/check_hold_buffers.py tests/cases/hold_summary_over.txt \
	  --max-buffers $(hold_buffers_800))

# Static IR drop per rail from the sign-off results, with maps
check-ir-drop:
	@$(PYTHON) scripts/check_ir_drop.py $(CHECK_IR_DIR) --maps $(CHECKS_DIR)/ir

check-ir-drop-bad:
	$(call expect_failure,ir-drop,$(PYTHON) scripts/check_ir_drop.py tests/cases/ir_drop_bad --maps $(CHECKS_DIR)/bad/ir)

# Decap items of the floorplan check, on a good and a bad decapped layout
# The good layout is the placed block with decap cells added by the plan.
# It has no trunk cells, so its test plan keeps only the regions that it
# holds. Point DECAP_GOOD and DECAP_GOOD_PLAN at a layout from the decap
# stage to run the same test on it.
DECAP_PLAN ?= flow/decap_plan.json
DECAP_TESTS ?= $(BUILD)/tests/decaps
DECAP_GOOD ?= $(DECAP_TESTS)/good.def
DECAP_GOOD_PLAN ?= $(DECAP_TESTS)/plan.json
DECAP_CHAINS ?= $(BUILD)/3_scan_chains.txt
CHECK_DECAPS = $(PYTHON) scripts/check_floorplan --chains $(DECAP_CHAINS) --decap-plan $(DECAP_GOOD_PLAN) \
  --decap-cells $(DECAP_CELLS) --def

.PHONY: check-floorplan-decaps-fails

$(DECAP_TESTS)/good.def $(DECAP_TESTS)/plan.json &: $(BUILD)/3_place.def $(DECAP_PLAN) $(DECAP_CELLS) tests/decap_case.py
	@mkdir -p $(DECAP_TESTS)
	$(PYTHON) tests/decap_case.py $< $(DECAP_TESTS)/good.def --decap-plan $(DECAP_PLAN) --decap-cells $(DECAP_CELLS) \
	  --plan-out $(DECAP_TESTS)/plan.json

# Pass the good layout whole, and fail the bad one on exactly the
# capacitance of the emptied region and the placement of the moved cell
check-floorplan-decaps-fails: $(DECAP_GOOD) $(DECAP_GOOD_PLAN) $(DECAP_CHAINS)
	@mkdir -p $(DECAP_TESTS)
	$(PYTHON) tests/bad_decaps.py $(DECAP_GOOD) $(DECAP_TESTS)/bad.def --decap-plan $(DECAP_GOOD_PLAN)
	@$(CHECK_DECAPS) $(DECAP_GOOD) > $(DECAP_TESTS)/good.log; good=$$?; \
	$(CHECK_DECAPS) $(DECAP_TESTS)/bad.def > $(DECAP_TESTS)/bad.log; bad=$$?; \
	grep -h "decap " $(DECAP_TESTS)/good.log $(DECAP_TESTS)/bad.log; \
	failed=$$(sed -n 's/^check_floorplan: \(.*\): FAIL.*/\1/p' $(DECAP_TESTS)/bad.log | paste -sd,); \
	if [ $$good -ne 0 ]; then \
	  echo "check_floorplan gave exit code $$good on the good layout $(DECAP_GOOD), see $(DECAP_TESTS)/good.log"; exit 1; \
	elif [ $$bad -eq 1 ] && [ "$$failed" = "decap capacitance,decap placement" ]; then \
	  echo "check_floorplan passed the decapped layout and refused the broken copy on its decap capacitance and placement, as it must"; \
	else \
	  echo "check_floorplan gave exit code $$bad on the broken copy and failed: $${failed:-nothing}"; exit 1; \
	fi

# Readers of the decap table on one in another layout
# Each must stop before its long steps with exit code 2 and name the key
# that the table lacks, as the decap stage does.
DECAP_TABLE_BAD := tests/cases/decap_cells_bad.json
DECAP_READERS_LOGS := $(BUILD)/tests/decap_readers
DECAP_READERS := power-ratio power-table floorplan
.PHONY: decap-readers-bad $(addprefix decap-table-bad-,$(DECAP_READERS))

decap-readers-bad: $(addprefix decap-table-bad-,$(DECAP_READERS))

# Succeed only where the reader stops on the table
# $(1) names the reader and $(2) is its command with the bad table.
define refuse_decap_table
	@mkdir -p $(DECAP_READERS_LOGS)
	@$(2) > $(DECAP_READERS_LOGS)/$(1).log 2>&1; status=$$?; \
	reason=$$(grep -m 1 'lacks leakage_nW' $(DECAP_READERS_LOGS)/$(1).log); \
	if [ $$status -eq 2 ] && [ -n "$$reason" ]; then echo "decap-table-bad-$(1): refused, as it must: $$reason"; \
	else echo "decap-table-bad-$(1): exit code $$status, log in $(DECAP_READERS_LOGS)/$(1).log"; exit 1; fi
endef

decap-table-bad-power-ratio:
	$(call refuse_decap_table,power-ratio,$(PYTHON) scripts/check_power_ratio.py $(POWER_CASE)/design.v \
	  $(POWER_CASE)/design.def $(POWER_CASE)/design.spef $(POWER_CASE)/design.sdc --full $(POWER_CASE)/full.json \
	  --idle $(POWER_CASE)/idle.json --quarter $(POWER_CASE)/quarter.json --work $(DECAP_READERS_LOGS)/power \
	  --decap-cells $(DECAP_TABLE_BAD))

decap-table-bad-power-table:
	$(call refuse_decap_table,power-table,$(PYTHON) scripts/power_table.py $(POWER_CASE)/design.v \
	  --def $(POWER_CASE)/design.def --spef $(POWER_CASE)/design.spef --reports $(DECAP_READERS_LOGS)/power \
	  --full $(POWER_CASE)/full.json --quarter $(POWER_CASE)/quarter.json --idle $(POWER_CASE)/idle.json \
	  --limits signoff/$(NAME).limits.toml --out $(DECAP_READERS_LOGS)/power.rst --run none \
	  --decap-cells $(DECAP_TABLE_BAD))

decap-table-bad-floorplan:
	$(call refuse_decap_table,floorplan,$(PYTHON) scripts/check_floorplan --def tests/cases/floorplan_broken.def \
	  --chains tests/cases/floorplan_broken_chains.txt --decap-plan $(DECAP_PLAN) --decap-cells $(DECAP_TABLE_BAD))
