# Layout stages

LAYOUT_DIR ?= build/jacamar_dsra
OPENROAD ?= openroad
PYTHON_EXE ?= python3
LAYOUT_SDC := $(wildcard constraints/*.sdc)
LAYOUT_SETUP := flow/setup.tcl $(LAYOUT_SDC) $(ROUTER_SETTINGS) $(CORE_PERIOD_FILE)

# Run one stage with its log
# $(1) is the stage script and $(2) the log name. PNR comes from the tools
# include and runs one script in batch from the repository root.
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(2) from $(1), log in $(LAYOUT_DIR)/logs/$(2).log"
	@BUILD_DIR=$(LAYOUT_DIR) $(PNR) $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/logs/$(2).log; echo "layout: $(2) failed"; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(LAYOUT_DIR)/logs/$(2).log || true
endef

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/synth.v $(LAYOUT_SETUP) flow/floorplan.tcl flow/pdn.tcl $(PIN_ABSTRACT)
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_SETUP) flow/scan.tcl flow/scan_chains.tcl
	$(call run_stage,flow/scan.tcl,3_scan)

$(LAYOUT_DIR)/3_spares.odb: $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_SETUP) flow/spares.tcl flow/spare_plan.json
	$(call run_stage,flow/spares.tcl,3_spares)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_spares.odb $(LAYOUT_SETUP) flow/place.tcl
	$(call run_stage,flow/place.tcl,3_place)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SETUP) flow/cts.tcl flow/scan_chains.tcl $(CLOCK_TREE_FILE)
	$(call run_stage,flow/cts.tcl,4_cts)

$(LAYOUT_DIR)/5_groute.odb: $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SETUP) flow/global_route.tcl
	$(call run_stage,flow/global_route.tcl,5_groute)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_decaps.odb $(LAYOUT_SETUP) flow/route.tcl
	$(call run_stage,flow/route.tcl,5_route)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_SETUP) flow/finish.tcl
	$(call run_stage,flow/finish.tcl,6_final)

$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_SETUP) flow/timing_eco.tcl
	$(call run_stage,flow/timing_eco.tcl,7_eco)

# The other outputs of a stage come with its database
# The empty recipes make make look at their dates again after the stage.
$(LAYOUT_DIR)/2_floorplan.def $(LAYOUT_DIR)/power_sources.toml: $(LAYOUT_DIR)/2_floorplan.odb ;
$(LAYOUT_DIR)/3_scan.v $(LAYOUT_DIR)/3_scan_chains.txt: $(LAYOUT_DIR)/3_scan.odb ;
$(LAYOUT_DIR)/3_spares.def: $(LAYOUT_DIR)/3_spares.odb ;
$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb ;
$(LAYOUT_DIR)/4_cts.def $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/4_cts.odb ;
$(LAYOUT_DIR)/5_groute.def: $(LAYOUT_DIR)/5_groute.odb ;
$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/5_route.odb ;
$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.sdc $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb ;

# Merge the cell layouts into the GDS
# Depend on the database, which the stage rewrites, and not on the DEF that
# comes with it: make took the DEF for unchanged after a new route and kept
# an old GDS.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(LAYOUT_DIR)/6_final.def $@

# Draw the block
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_$*.log 2>&1

.PHONY: floorplan scan spares place cts groute route finish timing-eco layout-picture
floorplan: $(LAYOUT_DIR)/2_floorplan.odb
scan: $(LAYOUT_DIR)/3_scan.odb
spares: $(LAYOUT_DIR)/3_spares.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
groute: $(LAYOUT_DIR)/5_groute.odb
route: $(LAYOUT_DIR)/5_route.odb
finish: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.gds
timing-eco: $(LAYOUT_DIR)/7_eco.odb
layout-picture: $(LAYOUT_DIR)/6_final.png

# Delay of a spare path against the length of its wires, for the spare
# plan's reach
.PHONY: spare-reach
spare-reach:
	@mkdir -p $(LAYOUT_DIR)/reach
	REACH_DIR=$(LAYOUT_DIR)/reach $(OPENROAD) -no_splash -exit scripts/spare_reach.tcl 2>&1 | grep '^reach:'
