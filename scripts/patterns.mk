# Stuck-at patterns in STIL and their gate-level checks

PATTERNS_DIR := $(LAYOUT_BUILD)/test
PATTERNS_JSON := $(PATTERNS_DIR)/patterns.json
PATTERNS_STIL := $(PATTERNS_DIR)/$(notdir $(LAYOUT_BUILD)).stil
FAULT_LIST := $(PATTERNS_DIR)/faults.tsv
CROSS_CHECK_JOBS ?= 6
CROSS_CHECK_SIZE ?= 100
CROSS_CHECK_MIN_RATE ?= 700
BAD_FAULT_PLANTS := chain detected not-detected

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
  --simulator $(SIMULATE) --macro-models $(MACRO_MODELS) --jobs $(CROSS_CHECK_JOBS) --min-rate $(CROSS_CHECK_MIN_RATE)

cross-check: $(PATTERNS_STIL) $(FAULT_LIST)
	@$(CROSS_CHECK) $(FAULT_LIST) --size $(CROSS_CHECK_SIZE) --work $(CHECKS_DIR)/cross_check

# Refuse a planted error of each kind, on a list of two faults
cross-check-bad: $(PATTERNS_STIL) $(FAULT_LIST)
	@mkdir -p $(CHECKS_DIR)/bad
	@for plant in $(BAD_FAULT_PLANTS); do \
	  $(PYTHON) tests/bad_faults.py $(FAULT_LIST) $(CHECKS_DIR)/bad/faults_$$plant.tsv --plant $$plant || exit 2; \
	done
	$(call expect_failure,cross-check-chain,$(CROSS_CHECK) $(CHECKS_DIR)/bad/faults_chain.tsv --size 2 \
	  --work $(CHECKS_DIR)/bad/cross_check_chain)
	$(call expect_failure,cross-check-detected,$(CROSS_CHECK) $(CHECKS_DIR)/bad/faults_detected.tsv --size 2 \
	  --work $(CHECKS_DIR)/bad/cross_check_detected)
	$(call expect_failure,cross-check-not-detected,$(CROSS_CHECK) $(CHECKS_DIR)/bad/faults_not-detected.tsv --size 2 \
	  --work $(CHECKS_DIR)/bad/cross_check_not_detected)
