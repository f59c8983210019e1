# Stuck-at fault simulation of the shipping layouts

FAULT_SIM_DIR ?= $(LAYOUT_BUILD)/test
FAULT_SIM_JOBS ?= 8
FAULT_SIM_SEED ?= 1
FAULT_SIM_OPTIONS ?= --reset-captures
FAULT_SIM_SOURCES := scripts/fault_sim.py scripts/fault_model.py scripts/fault_query.py scripts/liberty.py \
  scripts/netlist.py scripts/check_scan_shift.py
TEST_COVERAGE_MIN := 98
FAULT_CASE_DIR := $(BUILD)/tests/fault_sim

.PHONY: test-patterns pattern-checks fault-sim check-test-coverage check-test-coverage-bad fault-sim-case fault-sim-case-bad

# The shipping layouts hold the coverage target among their own checks
ifneq ($(filter eco800 grade900,$(OWN_SHORT)),)
OWN_CHECKS += test-coverage
endif

# Simulate every fault of the final netlist and draw its patterns
$(FAULT_SIM_DIR)/patterns.json $(FAULT_SIM_DIR)/faults.tsv $(FAULT_SIM_DIR)/summary.json &: $(CHECK_NETLIST) \
    $(CHECK_CHAINS) $(FAULT_SIM_SOURCES)
	@mkdir -p $(FAULT_SIM_DIR)
	@echo "fault simulation of $(CHECK_NETLIST), log in $(FAULT_SIM_DIR)/fault_sim.log"
	@$(PYTHON) scripts/fault_sim.py $(CHECK_NETLIST) $(CHECK_CHAINS) --out $(FAULT_SIM_DIR) --jobs $(FAULT_SIM_JOBS) \
	  --seed $(FAULT_SIM_SEED) $(FAULT_SIM_OPTIONS) > $(FAULT_SIM_DIR)/fault_sim.log 2>&1; status=$$?; \
	  tail -n 14 $(FAULT_SIM_DIR)/fault_sim.log; exit $$status

fault-sim: $(FAULT_SIM_DIR)/summary.json

# Test coverage against its target
check-test-coverage: $(FAULT_SIM_DIR)/summary.json
	@$(PYTHON) scripts/check_test_coverage.py $< --min-percent $(TEST_COVERAGE_MIN)

check-test-coverage-bad:
	$(call expect_failure,test-coverage,$(PYTHON) scripts/check_test_coverage.py tests/cases/coverage_short.json \
	  --min-percent $(TEST_COVERAGE_MIN))

# Fault simulator on the netlist judged by hand, and refusing three planted errors
fault-sim-case:
	@mkdir -p $(FAULT_CASE_DIR)
	@$(PYTHON) tests/fault_sim_case.py --work $(FAULT_CASE_DIR)/none

fault-sim-case-bad:
	@mkdir -p $(FAULT_CASE_DIR)
	@for plant in cell unload held; do \
	  $(PYTHON) tests/fault_sim_case.py --work $(FAULT_CASE_DIR)/$$plant --plant $$plant > $(FAULT_CASE_DIR).$$plant.log 2>&1; \
	  status=$$?; grep "^fault_sim_case" $(FAULT_CASE_DIR).$$plant.log | tail -n 4; \
	  if [ $$status -ne 1 ]; then echo "fault-sim-case-bad: exit code $$status with a planted $$plant error"; exit 1; fi; \
	  echo "fault-sim-case-bad: the planted $$plant error changed the verdicts, as it must"; \
	done

# Patterns of a shipping layout, read back and cross-checked
pattern-checks: patterns check-patterns cross-check

test-patterns: fault-sim pattern-checks

# Coverage table of the integration notes, from both shipping layouts
COVERAGE_RUN ?= $(HANDOFF_RUN)
.PHONY: coverage-doc
coverage-doc:
	$(PYTHON) scripts/coverage_table.py --run $(COVERAGE_RUN) --out doc/test_coverage.rst \
	  --summaries build/$(DESIGN)_eco1/test/summary.json build/$(DESIGN)_900/test/summary.json \
	  --cross-checks build/$(DESIGN)_eco1/checks/cross_check/cross_check.json \
	  build/$(DESIGN)_900/checks/cross_check/cross_check.json
