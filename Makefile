# Jacamar-DSRA

DESIGN := jacamar_dsra
BUILD := build/$(DESIGN)
LAYOUT_DIR := $(BUILD)
# Layout that the views and own checks read: the block, or its ECO
LAYOUT_BUILD ?= $(BUILD)
CONFIG := signoff/$(DESIGN).toml
PYTHON ?= python3

# Sources, as design.json lists them
json = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call json,d["files"])
BENCH_TOP := $(call json,[d["bench"]["top"]])
BENCH_FILES := $(call json,d["bench"]["files"])
BENCH_INC := $(call json,d["bench"]["inc"])
SDC := $(wildcard constraints/*.sdc)
MACRO_MODELS := $(wildcard macros/*.sv)

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/stages.mk
include flow/decaps.mk
include scripts/decap.mk
include scripts/checks.mk
include flow/views.mk
include scripts/handoff.mk
include scripts/hold.mk
include eco/eco.mk

.PHONY: help lint sim synth floorplan place cts route finish views signoff ci \
  check-floorplan check-floorplan-fails check-floorplan-spares-fails check-floorplan-decaps-fails early power-sources clean

help:
	@echo "make lint | sim | synth | floorplan | spares | place | cts | groute | decaps | route | finish | views | views-commit | signoff | own-checks | hold-report | clock-report | handoff-docs | spare-reach | ci"
	@echo "make eco | eco-equiv | eco-views | eco-views-commit | eco-own-checks | eco-handoff-docs"

# RTL lint, with a plain model of the kit's clock gate
LINT_DIR := $(BUILD)/lint
lint:
	@mkdir -p $(LINT_DIR)
	@printf 'module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' > $(LINT_DIR)/cells.v
	@printf '`verilator_config\nlint_off -file "*/lint/cells.v"\nlint_off -file "*/macros/*"\n' > $(LINT_DIR)/waivers.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(DESIGN) $(LINT_DIR)/waivers.vlt \
	  $(addprefix -v ,$(MACRO_MODELS)) -v $(LINT_DIR)/cells.v $(RTL)

synth: $(BUILD)/synth.v

# Placed design against the floorplan and scan targets
# The chains of the placed design are the first ones, stitched by location.
# Sign-off checks the final layout, with the chains of the clock tree stage
# and the decap plan, since decaps come only after hold repair.
FLOORPLAN_DEF ?= $(BUILD)/3_place.def
FLOORPLAN_CHAINS ?= $(BUILD)/3_scan_chains.txt
FLOORPLAN_OPTIONS ?=
check-floorplan: $(FLOORPLAN_DEF) $(FLOORPLAN_CHAINS)
	$(PYTHON) scripts/check_floorplan --def $(FLOORPLAN_DEF) --chains $(FLOORPLAN_CHAINS) \
	  --sources $(BUILD)/power_sources.toml --config $(CONFIG) $(FLOORPLAN_OPTIONS)

# Copy the floorplan's bump points into the sign-off configuration, whose
# power table comes last
power-sources: $(BUILD)/power_sources.toml
	$(PYTHON) -c 'import sys; c = open(sys.argv[1]).read(); s = open(sys.argv[2]).read(); \
	  open(sys.argv[1], "w").write(c[:c.index("\n[power]\n") + 1] + s[s.index("[power]"):])' $(CONFIG) $<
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
early: $(BUILD)/3_place.def
	signoff run $(CONFIG) --early $(BUILD)/3_place.def

# Landing checks, in order. The summary counts the steps that ran, and the
# first failure ends the run, since later steps build on earlier ones.
CI_STEPS := synth ci-signoff eco-ci-signoff place $(BUILD)/equiv.passed early check-floorplan check-floorplan-fails \
  check-floorplan-spares-fails check-floorplan-decaps-fails

.PHONY: ci-signoff eco-ci-signoff
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/$(DESIGN).ci

# The patched bench on the patched RTL
eco-ci-signoff: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff/$(ECO).ci

ci:
	@passed=0; failed=""; left=""; \
	for step in $(CI_STEPS); do \
	  if [ -n "$$failed" ]; then left="$$left $$step"; continue; fi; \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$step; fi; \
	done; \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed; failed: $${failed:-none}; not run:$${left:- none}"; \
	test -z "$$failed"

# Whole sign-off from a clean build: the release 1.1 block, then its ECO,
# each signed off and followed by the project's own checks, which run even
# where sign-off fails. The release 1.1 block's own checks run beside the
# ECO's sign-off run. Two sign-off runs at once ran out of memory on a 47 GB
# machine, so they run one after the other. SIGNOFF_FLAGS=--release applies
# the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := build/signoff
signoff:
	rm -rf $(BUILD) $(ECO_BUILD) build/signoff/$(DESIGN) build/signoff/$(ECO)
	$(MAKE) finish views
	$(MAKE) eco eco-views eco-sources
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(DESIGN), log in $(SIGNOFF_LOGS)/$(DESIGN).log"
	@signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/$(DESIGN).status
	@{ $(MAKE) own-checks check-floorplan FLOORPLAN_DEF=$(BUILD)/6_final.def FLOORPLAN_CHAINS=$(BUILD)/scan_chains.txt \
	  FLOORPLAN_OPTIONS="--decap-plan flow/decap_plan.json" > $(SIGNOFF_LOGS)/$(DESIGN).own.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/$(DESIGN).own.status; } & \
	echo "signoff: $(ECO), log in $(SIGNOFF_LOGS)/$(ECO).log"; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(ECO).log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/$(ECO).status; \
	$(MAKE) eco-own-checks eco-check-floorplan eco-equiv > $(SIGNOFF_LOGS)/$(ECO).own.log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/$(ECO).own.status; \
	wait; status=0; \
	for run in $(DESIGN) $(DESIGN).own $(ECO) $(ECO).own; do \
	  echo "signoff: ==== $$run, log in $(SIGNOFF_LOGS)/$$run.log"; tail -n 25 $(SIGNOFF_LOGS)/$$run.log; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$run.status)" = 0 || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Small layout picture for the README, made from the final layout's picture
doc/layout.png: $(LAYOUT_BUILD)/6_final.png
	convert $< -resize 640x -colors 64 $@
