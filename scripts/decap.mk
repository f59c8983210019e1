# Decap cell measurement

BUILD ?= build/jacamar_dsra
PYTHON ?= python3
DECAP_DIR := $(BUILD)/decap_cells
DECAP_BAD := $(DECAP_DIR)/bad
DECAP_KIT := $(or $(PDK_ROOT),/opt/pdk)/asap7
MEASURE_DECAP = $(PYTHON) scripts/decap_cells.py

.PHONY: decap-cells decap-cells-bad

# Simulate the decap cells and write their table
decap-cells:
	$(MEASURE_DECAP) --work $(DECAP_DIR)/work --output flow/decap_cells.json

# Show that a cell missing from the netlist and a missing tt model stop the script
decap-cells-bad:
	@rm -rf $(DECAP_BAD)
	@mkdir -p $(DECAP_BAD)/models
	@echo "decap-cells-bad: cell missing from the netlist"
	@if $(MEASURE_DECAP) --cells DECAPx3_ASAP7_75t_R --work $(DECAP_BAD)/cell \
	    --output $(DECAP_BAD)/cell.json > $(DECAP_BAD)/cell.log 2>&1; then \
	  echo "decap-cells-bad: the script passed with DECAPx3_ASAP7_75t_R"; exit 1; fi
	@grep -q 'cell DECAPx3_ASAP7_75t_R not found in' $(DECAP_BAD)/cell.log || \
	  { cat $(DECAP_BAD)/cell.log; echo "decap-cells-bad: the script failed for another reason"; exit 1; }
	@tail -n 2 $(DECAP_BAD)/cell.log

	@echo "decap-cells-bad: models folder without the tt model"
	@ln -s $(DECAP_KIT)/models/ngspice/7nm_SS.pm $(DECAP_KIT)/models/ngspice/7nm_FF.pm $(DECAP_BAD)/models/
	@if $(MEASURE_DECAP) --models $(DECAP_BAD)/models --work $(DECAP_BAD)/models_work \
	    --output $(DECAP_BAD)/models.json > $(DECAP_BAD)/models.log 2>&1; then \
	  echo "decap-cells-bad: the script passed without the tt model"; exit 1; fi
	@grep -q 'tt model .*7nm_TT.pm not found' $(DECAP_BAD)/models.log || \
	  { cat $(DECAP_BAD)/models.log; echo "decap-cells-bad: the script failed for another reason"; exit 1; }
	@tail -n 2 $(DECAP_BAD)/models.log
	@echo "decap-cells-bad: PASS"
