# Stuck-at patterns in STIL and their gate-level checks

PATTERNS_DIR := $(LAYOUT_BUILD)/test
PATTERNS_JSON := $(PATTERNS_DIR)/patterns.json
PATTERNS_STIL := $(PATTERNS_DIR)/$(notdir $(LAYOUT_BUILD)).stil
FAULT_LIST := $(PATTERNS_DIR)/faults.tsv
CROSS_CHECK_JOBS ?= 6
CROSS_CHECK_SAMPLE ?= --detected 85 --not-detected 15

.PHONY: patterns check-patterns check-patterns-bad cross-check cross-check-bad

patterns: $(PATTERNS_STIL)

$(PATTERNS_STIL): $(PATTERNS_JSON) scripts/stil.py scripts/netlist.py scripts/check_scan_shift.py
	@$(PYTHON) scripts/stil.py $(PATTERNS_JSON) $(CHECK_CHAINS) --output $@

# Replay the STIL file on the final netlist
check-patterns: $(PATTERNS_STIL)
	@$(PYTHON) scripts/check_patterns.py $(PATTERNS_STIL) $(CHECK_NETLIST) --work $(CHECKS_DIR)/patterns \
	  --simulator $(SIMULATE) --macro-models $(MACRO_MODELS)

check-patterns-bad: $(PATTERNS_STIL)
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON) tests/bad_patterns.py $(PATTERNS_STIL) $(CHECKS_DIR)/bad/flipped.stil
	$(call expect_failure,patterns,$(PYTHON) scripts/check_patterns.py $(CHECKS_DIR)/bad/flipped.stil \
	  $(CHECK_NETLIST) --work $(CHECKS_DIR)/bad/patterns --simulator $(SIMULATE) --macro-models $(MACRO_MODELS))

# Replay faulty netlist copies against the fault simulator's verdicts
CROSS_CHECK = $(PYTHON) scripts/cross_check.py --stil $(PATTERNS_STIL) --netlist $(CHECK_NETLIST) \
  --simulator $(SIMULATE) --macro-models $(MACRO_MODELS) --jobs $(CROSS_CHECK_JOBS) $(CROSS_CHECK_SAMPLE)

cross-check: $(PATTERNS_STIL) $(FAULT_LIST)
	@$(CROSS_CHECK) $(FAULT_LIST) --work $(CHECKS_DIR)/cross_check

cross-check-bad: $(PATTERNS_STIL) $(FAULT_LIST)
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON) tests/bad_faults.py $(FAULT_LIST) $(CHECKS_DIR)/bad/faults.tsv
	$(call expect_failure,cross-check,$(CROSS_CHECK) $(CHECKS_DIR)/bad/faults.tsv --work $(CHECKS_DIR)/bad/cross_check)
