# Jacamar-DSRA

DESIGN := jacamar_dsra
PYTHON ?= python3

# Speed grade and configuration
# The 800 MHz base is the frozen design of release 1.1. HANDOFF=1 builds the
# 800 MHz hand-off, and GRADE=900 the 900 MHz grade. Both synthesize the RTL
# and bench patched with the engineering changes in eco/, in the base's
# outline with its pins.
GRADE ?= 800
HANDOFF ?= 0
ifeq ($(GRADE)-$(HANDOFF),800-0)
NAME := $(DESIGN)
CORE_PERIOD_PS := 1250
SOURCES_JSON := design.json
DECAP_PLAN := flow/decap_plan.json
else ifeq ($(GRADE)-$(HANDOFF),800-1)
NAME := $(DESIGN)_eco1
CORE_PERIOD_PS := 1250
SOURCES_JSON := eco/design.json
VIEWS_COMMIT_DIR := views
DECAP_PLAN := flow/decap_plan_handoff.json
PIN_ABSTRACT := views/base-with-spares/jacamar_dsra.lef
else ifeq ($(GRADE),900)
NAME := $(DESIGN)_900
CORE_PERIOD_PS := 1111
SOURCES_JSON := eco/design.json
VIEWS_COMMIT_DIR := views/grade-900
HANDOFF_DIR := doc/grade-900
DECAP_PLAN := flow/decap_plan_900.json
PIN_ABSTRACT := views/base-with-spares/jacamar_dsra.lef
GRANT_HOLD_MARGIN := 10
else
$(error GRADE is 800 or 900 and HANDOFF 0 or 1, not $(GRADE) and $(HANDOFF))
endif
export CORE_PERIOD_PS DECAP_PLAN PIN_ABSTRACT GRANT_HOLD_MARGIN
CORE_PERIOD_NS := $(shell echo 'puts [expr {$(CORE_PERIOD_PS) / 1000.0}]' | tclsh)

BUILD := build/$(NAME)
LAYOUT_DIR := $(BUILD)

# Keep the period in a file that synthesis and every stage depend on
# Stages run again when the content of their inputs changes, and the
# constraints read the period from the environment.
CORE_PERIOD_FILE := $(BUILD)/core_period_ps
$(shell mkdir -p $(BUILD) && test "$$(cat $(CORE_PERIOD_FILE) 2>/dev/null)" = "$(CORE_PERIOD_PS)" || \
  echo $(CORE_PERIOD_PS) > $(CORE_PERIOD_FILE))
# Clock tree settings for trials, which no configuration sets:
# CLOCK_DELAY_REACH (um) gives each group of early registers within that
# reach its own delay buffer, and CLOCK_TREE_OPTIONS adds options to the
# tree builder (run r18). They stand in a file that the clock tree stage
# depends on, so that a changed setting redoes the stage.
CLOCK_DELAY_REACH ?=
CLOCK_TREE_OPTIONS ?=
export CLOCK_DELAY_REACH CLOCK_TREE_OPTIONS
CLOCK_TREE_FILE := $(BUILD)/clock_tree_settings
CLOCK_TREE_SETTINGS := reach=$(CLOCK_DELAY_REACH) options=$(CLOCK_TREE_OPTIONS)
$(shell test "$$(cat $(CLOCK_TREE_FILE) 2>/dev/null)" = '$(CLOCK_TREE_SETTINGS)' || \
  echo '$(CLOCK_TREE_SETTINGS)' > $(CLOCK_TREE_FILE))
# Layout that the views and own checks read: the block, or its ECO
LAYOUT_BUILD ?= $(BUILD)
CONFIG := signoff/$(NAME).toml
# Settings that every configuration shares, the bump points among them
COMMON_CONFIG := signoff/$(DESIGN)_common.toml

# Sources, as the grade's design file lists them
json = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(2)")); print(" ".join($(1)))')
FROZEN_RTL := $(call json,d["files"],design.json)
FROZEN_BENCH := $(call json,d["bench"]["files"],design.json)
RTL := $(call json,d["files"],$(SOURCES_JSON))
BENCH_TOP := $(call json,[d["bench"]["top"]],$(SOURCES_JSON))
BENCH_FILES := $(call json,d["bench"]["files"],$(SOURCES_JSON))
BENCH_INC := $(call json,d["bench"]["inc"],$(SOURCES_JSON))
SDC := $(wildcard constraints/*.sdc)
MACRO_MODELS := $(wildcard macros/*.sv)

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/stages.mk
include flow/decaps.mk
include scripts/decap.mk
include scripts/hold.mk
include scripts/checks.mk
include scripts/patterns.mk
include scripts/faults.mk
include flow/views.mk
include scripts/handoff.mk
include eco/eco.mk
include scripts/abstract.mk
include scripts/path_classes.mk

.PHONY: help lint sim synth floorplan place cts route finish views signoff ci \
  check-floorplan check-floorplan-fails check-floorplan-spares-fails check-floorplan-decaps-fails early power-sources clean

help:
	@echo "make lint | sim | synth | floorplan | spares | place | cts | groute | decaps | route | finish | views | views-commit | signoff | own-checks | hold-report | clock-report | handoff-docs | spare-reach | ci"
	@echo "make eco | eco-views | eco-views-commit | eco-own-checks | eco-handoff-docs"

# RTL lint, with a plain model of the kit's clock gate
LINT_DIR := $(BUILD)/lint
lint:
	@mkdir -p $(LINT_DIR)
	@printf 'module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' > $(LINT_DIR)/cells.v
	@printf '`verilator_config\nlint_off -file "*/lint/cells.v"\nlint_off -file "*/macros/*"\n' > $(LINT_DIR)/waivers.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(DESIGN) $(LINT_DIR)/waivers.vlt \
	  $(addprefix -v ,$(MACRO_MODELS)) -v $(LINT_DIR)/cells.v $(RTL)

synth: $(BUILD)/synth.v

# Design file of a grade for sign-off: the grade's sources with its clock
# period, which the bench's runs take
$(BUILD)/design.json: $(SOURCES_JSON) $(CORE_PERIOD_FILE)
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [c.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])) for c in d["clocks"] if c["port"] == "clk"]; \
	  open(sys.argv[3], "w").write(json.dumps(d, indent=2) + "\n")' $(SOURCES_JSON) $(CORE_PERIOD_NS) $@

# Placed design against the floorplan and scan targets
# The chains of the placed design are the first ones, stitched by location.
# Sign-off checks the final layout, with the chains of the clock tree stage
# and the decap plan, since decaps come only after hold repair.
FLOORPLAN_DEF ?= $(BUILD)/3_place.def
FLOORPLAN_CHAINS ?= $(BUILD)/3_scan_chains.txt
FLOORPLAN_OPTIONS ?=
check-floorplan: $(FLOORPLAN_DEF) $(FLOORPLAN_CHAINS)
	$(PYTHON) scripts/check_floorplan --def $(FLOORPLAN_DEF) --chains $(FLOORPLAN_CHAINS) \
	  --sources $(BUILD)/power_sources.toml --config $(COMMON_CONFIG) $(FLOORPLAN_OPTIONS)

# Copy the floorplan's bump points into the shared sign-off settings, whose
# power table comes last
power-sources: $(BUILD)/power_sources.toml
	$(PYTHON) -c 'import sys; c = open(sys.argv[1]).read(); s = open(sys.argv[2]).read(); \
	  open(sys.argv[1], "w").write(c[:c.index("\n[power]\n") + 1] + s[s.index("[power]"):])' $(COMMON_CONFIG) $<
	signoff validate $(CONFIG)

# The same check on a layout that breaks every target, which it must refuse
check-floorplan-fails:
	@if $(PYTHON) scripts/check_floorplan --def tests/cases/floorplan_broken.def \
	    --chains tests/cases/floorplan_broken_chains.txt; then \
	  echo "check_floorplan passed a broken layout"; exit 1; \
	else \
	  echo "check_floorplan refused the broken layout, as it must"; \
	fi

# The placed layout without the spare groups of its west third and one
# spare cell elsewhere, which must fail the spare mix and distance
SPARES_BAD := $(BUILD)/tests/spares_bad
check-floorplan-spares-fails: $(BUILD)/3_place.def $(FLOORPLAN_CHAINS)
	@mkdir -p $(dir $(SPARES_BAD))
	$(PYTHON) tests/bad_spares.py $(BUILD)/3_place.def $(SPARES_BAD).def
	@$(PYTHON) scripts/check_floorplan --def $(SPARES_BAD).def --chains $(FLOORPLAN_CHAINS) > $(SPARES_BAD).log; \
	status=$$?; \
	grep "spare" $(SPARES_BAD).log; \
	if [ $$status -eq 1 ] && grep -q "spare mix: FAIL" $(SPARES_BAD).log && grep -q "spare distance: FAIL" $(SPARES_BAD).log; then \
	  echo "check_floorplan refused the layout without its western spares, as it must"; \
	else \
	  echo "check_floorplan gave exit code $$status and did not fail both spare mix and spare distance"; exit 1; \
	fi

# Constraints and taps on the placed design
early: $(BUILD)/3_place.def $(if $(filter 900,$(GRADE)),$(BUILD)/design.json)
	signoff run $(CONFIG) --early $(BUILD)/3_place.def

# Landing checks, in order. The summary counts the steps that ran, and the
# first failure ends the run, since later steps build on earlier ones.
# Three lanes that share no build step run side by side
CI_LANES := layout:synth,place,$(BUILD)/equiv.passed,early,check-floorplan,check-floorplan-fails,$\
check-floorplan-spares-fails,check-floorplan-decaps-fails,check-abstract-fails \
  signoff:ci-signoff,eco-ci-signoff \
  cases:decap-table-bad,decap-readers-bad,fault-sim-case,fault-sim-case-bad,check-test-coverage-bad,grade-early,$\
prove-reset-outputs,prove-reset-outputs-bad \
  handoff:handoff-early

# The constraints and taps of the 900 MHz grade and of the 800 MHz hand-off
# on their placed designs
.PHONY: grade-early handoff-early
grade-early:
	$(MAKE) --no-print-directory GRADE=900 early

handoff-early: eco-sources
	$(MAKE) --no-print-directory HANDOFF=1 early

.PHONY: ci-signoff eco-ci-signoff
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/$(DESIGN).ci

# The patched bench on the patched RTL
eco-ci-signoff: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff/$(ECO).ci

ci: eco-sources
	@scripts/ci.sh $(BUILD)/ci $(CI_LANES)

# Whole sign-off from a clean build: the 800 MHz base, its ECO and the
# 900 MHz grade, each followed by the project's own checks, which run even
# where sign-off fails. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff_release.sh

clean:
	rm -rf $(BUILD)

# Small layout picture for the README, made from the final layout's picture
$(HANDOFF_DIR)/layout.png: $(LAYOUT_BUILD)/6_final.png
	@mkdir -p $(@D)
	convert $< -resize 640x -colors 64 $@
