# Hand-off views

VIEWS := $(LAYOUT_BUILD)/views
VIEW_LOGS := $(VIEWS)/logs
READ_BACK := $(VIEWS)/read_back
VIEW_MODES := func shift bist
VIEW_CORNERS := slow typical fast
# At two threads a session, make -j4 views keeps to eight threads
VIEW_THREADS ?= 2
STA ?= sta
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ABSTRACT_ONLY := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
# The base's views stay beside those of its ECO, which are the
# hand-off
VIEWS_COMMIT_DIR ?= views/base-with-spares
COMMITTED_VIEWS := $(VIEWS_COMMIT_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_COMMIT_DIR)/$(DESIGN)_$(corner).lib)

.PHONY: views views-commit views-check-bad
views: $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef _scan_chains.txt) $(VIEW_MODELS) $(VIEW_CONSTRAINTS) $(READ_BACK)/passed

# Copy the layout, netlist and parasitics
$(VIEWS)/$(DESIGN).gds: $(LAYOUT_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(LAYOUT_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(LAYOUT_BUILD)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_scan_chains.txt: $(LAYOUT_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Write one view in a router session of its own
# $(1) names the view. A session loads one corner for a model and one mode
# for constraints, so that no view sees another's.
define write_view
	@mkdir -p $(@D) $(VIEW_LOGS)
	@echo "views: writing $(notdir $@), log in $(VIEW_LOGS)/$(notdir $@).log"
	@LAYOUT_DB=$(LAYOUT_BUILD)/6_final.odb LAYOUT_SPEF=$(LAYOUT_BUILD)/6_final.spef VIEWS_DIR=$(VIEWS) \
	  VIEW_THREADS=$(VIEW_THREADS) $(1) \
	  $(PNR) scripts/write_views.tcl > $(VIEW_LOGS)/$(notdir $@).log 2>&1 || \
	  { tail -n 20 $(VIEW_LOGS)/$(notdir $@).log; echo "views: $(notdir $@) failed"; exit 1; }
endef

$(VIEWS)/$(DESIGN).lef: $(LAYOUT_BUILD)/6_final.odb scripts/write_views.tcl
	$(call write_view,VIEW=abstract)

$(VIEWS)/$(DESIGN)_%.lib: $(LAYOUT_BUILD)/6_final.odb $(LAYOUT_BUILD)/6_final.spef scripts/write_views.tcl $(SDC)
	$(call write_view,VIEW=timing VIEW_CORNER=$*)

$(VIEWS)/$(DESIGN)_%.sdc: $(LAYOUT_BUILD)/6_final.odb $(LAYOUT_BUILD)/6_final.spef scripts/write_views.tcl $(SDC)
	$(call write_view,VIEW=constraints VIEW_MODE=$*)

# Read the views back with the open tools
# $(1) is the check's name and $(2) its command. The check's own lines
# are shown, and its log is kept.
define read_view
	@mkdir -p $(READ_BACK)
	@rm -f $@
	@echo "views: reading back $(1), log in $(READ_BACK)/$(1).log"
	@$(2) > $(READ_BACK)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(read_views|read_constraints|check_views):' $(READ_BACK)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(READ_BACK)/$(1).log; echo "views: $(1) failed"; exit 1; fi
	@touch $@
endef

# $(1) is the abstract, $(2) the slow, typical and fast models, and $(3) a
# folder for the wrapper if not the usual one
view_models = VIEW_LEF=$(1) VIEW_LIB_SLOW=$(word 1,$(2)) VIEW_LIB_TYPICAL=$(word 2,$(2)) VIEW_LIB_FAST=$(word 3,$(2)) \
  READ_BACK_DIR=$(or $(3),$(READ_BACK)) \
  $(OPENROAD) -threads $(VIEW_THREADS) -no_splash -exit scripts/read_views.tcl
view_constraints = VIEW_SDC=$(1) VIEW_NETLIST=$(VIEWS)/$(DESIGN).v $(STA) -no_init -no_splash -exit scripts/read_constraints.tcl
view_layout = $(PYTHON_EXE) scripts/check_views.py --design $(DESIGN) --lef $(1) --def $(LAYOUT_BUILD)/6_final.def \
  --gds $(VIEWS)/$(DESIGN).gds --lyt $(KLAYOUT_TECH) --abstract-only $(ABSTRACT_ONLY)

$(READ_BACK)/models.passed: $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) scripts/read_views.tcl
	$(call read_view,models,$(call view_models,$(VIEWS)/$(DESIGN).lef,$(VIEW_MODELS)))

$(READ_BACK)/constraints_%.passed: $(VIEWS)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).v scripts/read_constraints.tcl
	$(call read_view,constraints_$*,$(call view_constraints,$<))

$(READ_BACK)/layout.passed: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(LAYOUT_BUILD)/6_final.def scripts/check_views.py
	$(call read_view,layout,$(call view_layout,$(VIEWS)/$(DESIGN).lef))

READ_BACK_CHECKS := $(READ_BACK)/models.passed $(READ_BACK)/layout.passed \
  $(foreach mode,$(VIEW_MODES),$(READ_BACK)/constraints_$(mode).passed)

$(READ_BACK)/passed: $(READ_BACK_CHECKS) $(VIEWS)/$(DESIGN).spef
	@touch $@
	@echo "views: $(words $(READ_BACK_CHECKS)) read-back checks passed"

# Copy the abstract and the models into the repository
views-commit: $(READ_BACK)/passed
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) $(VIEWS_COMMIT_DIR)/
	@echo "views: $(words $(COMMITTED_VIEWS)) views copied into $(VIEWS_COMMIT_DIR)/"

# Show that each read-back refuses a bad view
# The bad fast model is the slow one under the fast library's name, as a
# session with both corners loaded would write it. The bad abstract has
# lost the M8 straps of VDD.
BAD_VIEWS := $(READ_BACK)/bad
views-check-bad: $(READ_BACK)/passed
	@mkdir -p $(BAD_VIEWS)
	@sed 's/$(DESIGN)_slow/$(DESIGN)_fast/' $(VIEWS)/$(DESIGN)_slow.lib > $(BAD_VIEWS)/$(DESIGN)_fast.lib
	@awk '/^  PIN VDD/ { pin = 1 } /^  END VDD/ { pin = 0 } pin && /LAYER M8/ { strap = 1 } \
	  pin && strap && /RECT/ { next } { print }' $(VIEWS)/$(DESIGN).lef > $(BAD_VIEWS)/$(DESIGN).lef
	@failed=0; \
	for case in truncated_abstract slow_as_fast truncated_layout supply_without_m8 unresolved_constraints; do \
	  case $$case in \
	    truncated_abstract) command='$(call view_models,tests/cases/views_truncated.lef,$(VIEW_MODELS),$(BAD_VIEWS))' ;; \
	    slow_as_fast) command='$(call view_models,$(VIEWS)/$(DESIGN).lef,$(wordlist 1,2,$(VIEW_MODELS)) $(BAD_VIEWS)/$(DESIGN)_fast.lib,$(BAD_VIEWS))' ;; \
	    truncated_layout) command='$(call view_layout,tests/cases/views_truncated.lef)' ;; \
	    supply_without_m8) command='$(call view_layout,$(BAD_VIEWS)/$(DESIGN).lef)' ;; \
	    unresolved_constraints) command='$(call view_constraints,tests/cases/views_unresolved.sdc)' ;; \
	  esac; \
	  eval "$$command" > $(BAD_VIEWS)/$$case.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q ': FAIL ' $(BAD_VIEWS)/$$case.log; then \
	    echo "views: $$case refused, as it must: $$(grep -m 1 ': FAIL ' $(BAD_VIEWS)/$$case.log)"; \
	  else \
	    echo "views: $$case was not refused (exit $$status), log in $(BAD_VIEWS)/$$case.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
