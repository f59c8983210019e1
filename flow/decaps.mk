# Decoupling capacitors

DECAP_LAYOUT ?= $(BUILD)
DECAP_ACTIVITY ?= $(CHECKS_DIR)/power/full_activity.tcl
DECAP_SOURCE ?= the finished layout and its full-load activity

# Budget the decaps on the finished block
# The plan is kept in the repository and is not a target, because the
# stage that reads it comes before the layout that it is measured on.
.PHONY: decap-budget
decap-budget:
	@for file in $(DECAP_LAYOUT)/6_final.def $(DECAP_LAYOUT)/6_final.spef $(DECAP_ACTIVITY); do \
	  test -f $$file || { echo "decap-budget: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(DECAP_LAYOUT)/logs
	@echo "decap-budget: log in $(DECAP_LAYOUT)/logs/decap_budget.log"
	@CHECK_DEF=$(DECAP_LAYOUT)/6_final.def CHECK_SPEF=$(DECAP_LAYOUT)/6_final.spef CHECK_CORNERS=typical:TT \
	  CHECK_SDC=constraints/func.sdc DECAP_ACTIVITY=$(DECAP_ACTIVITY) DECAP_CELLS=flow/decap_cells.json \
	  DECAP_PLAN=$(DECAP_PLAN) DECAP_SOURCE="$(DECAP_SOURCE)" \
	  $(ROUTER) -threads 4 -no_splash -exit scripts/decap_budget.tcl > $(DECAP_LAYOUT)/logs/decap_budget.log 2>&1; \
	  status=$$?; grep '^decap_budget:' $(DECAP_LAYOUT)/logs/decap_budget.log; exit $$status

# Place the decaps behind hold repair
$(LAYOUT_DIR)/5_decaps.odb: $(LAYOUT_DIR)/5_groute.odb $(LAYOUT_SETUP) flow/decaps.tcl $(DECAP_PLAN) flow/decap_cells.json
	$(call run_stage,flow/decaps.tcl,5_decaps)

$(LAYOUT_DIR)/5_decaps.def: $(LAYOUT_DIR)/5_decaps.odb ;

.PHONY: decaps
decaps: $(LAYOUT_DIR)/5_decaps.odb

# Show that the stage refuses a decap table in another layout
# The bad table names the leakage in pW under another key, which a lenient
# reader would take for nW.
.PHONY: decap-table-bad
decap-table-bad:
	@mkdir -p $(BUILD)
	@echo 'set ::decap_queries_only 1; source flow/decaps.tcl; read_decap_cells tests/cases/decap_cells_bad.json' \
	  > $(BUILD)/decap_table_bad.tcl
	@tclsh $(BUILD)/decap_table_bad.tcl > $(BUILD)/decap_table_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'lacks leakage_nW' $(BUILD)/decap_table_bad.log; then \
	  echo "decap-table-bad: refused, as it must: $$(grep -m 1 'lacks' $(BUILD)/decap_table_bad.log)"; \
	else \
	  echo "decap-table-bad: exit code $$status, log in $(BUILD)/decap_table_bad.log"; exit 1; \
	fi
