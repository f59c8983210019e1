# Hand-off tables and pictures

# These pages read the signed-off layout, the sign-off run and the checks'
# reports as they stand, and are made again on every request. They name no
# layout file as a prerequisite, because make would then rebuild the layout
# from a fresh checkout and the pages would no longer describe the
# signed-off block. The generators fail on a missing or stale input.
HANDOFF_WORK ?= $(LAYOUT_BUILD)/handoff

# Name of the recorded run that the pages describe
HANDOFF_RUN ?= s02
HANDOFF_DIR ?= doc
IR_PICTURES := $(HANDOFF_DIR)/ir_vdd.png $(HANDOFF_DIR)/ir_vss.png
HANDOFF_DOCS := $(IR_PICTURES) $(HANDOFF_DIR)/ir_drop.rst $(HANDOFF_DIR)/power.rst $(HANDOFF_DIR)/pins.rst \
  $(HANDOFF_DIR)/spares.png $(HANDOFF_DIR)/clock_trunk.png

.PHONY: handoff-docs grade-handoff-docs handoff-inputs
handoff-docs: $(HANDOFF_DOCS)

# A speed grade shares the pins and spare groups of the base
grade-handoff-docs: $(LAYOUT_BUILD)/6_final.png $(IR_PICTURES) $(HANDOFF_DIR)/ir_drop.rst $(HANDOFF_DIR)/power.rst \
  $(HANDOFF_DIR)/clock_trunk.png $(HANDOFF_DIR)/layout.png
handoff-inputs: ;

# IR drop maps and figures of the sign-off run
$(IR_PICTURES) $(HANDOFF_DIR)/ir_drop.rst &: handoff-inputs scripts/ir_pictures.py scripts/check_ir_drop.py
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON) scripts/ir_pictures.py $(CHECK_IR_DIR) --def $(CHECK_DEF) --pictures $(IR_PICTURES) \
	  --table $(HANDOFF_DIR)/ir_drop.rst --work $(HANDOFF_WORK)/ir --run $(HANDOFF_RUN)

# Power at full load, quarter load and idle from the power-ratio check
$(HANDOFF_DIR)/power.rst: handoff-inputs scripts/power_table.py $(DECAP_CELLS)
	@$(PYTHON) scripts/power_table.py $(CHECK_NETLIST) --def $(CHECK_DEF) --spef $(CHECK_SPEF) --decap-cells $(DECAP_CELLS) \
	  --reports $(CHECKS_DIR)/power --full $(ACTIVITY)/test_workload.json --quarter $(ACTIVITY)/test_quarter.json \
	  --idle $(ACTIVITY)/test_idle.json --limits signoff/$(NAME).limits.toml --out $@ --run $(HANDOFF_RUN)

# Spare groups on the layout picture, those in use in yellow
$(HANDOFF_DIR)/spares.png: handoff-inputs scripts/spare_picture.py
	@$(PYTHON) scripts/spare_picture.py $(LAYOUT_BUILD)/6_final.png --def $(CHECK_DEF) --out $@

# Root multiplexer, unit gates, trunks and decap regions on the layout picture
$(HANDOFF_DIR)/clock_trunk.png: handoff-inputs scripts/clock_picture.py scripts/decaps.py $(DECAP_PLAN)
	@$(PYTHON) scripts/clock_picture.py $(LAYOUT_BUILD)/6_final.png --def $(CHECK_DEF) \
	  --decap-plan $(DECAP_PLAN) --out $@

# Pins by edge and the supply straps
$(HANDOFF_DIR)/pins.rst: handoff-inputs scripts/pin_table.py
	@$(PYTHON) scripts/pin_table.py $(CHECK_DEF) --out $@

# Clock network, cell and power figures of the layout, for run records
# It reads the reports of the power-ratio check, the clock tables and the
# hold measurement as they stand, like the pages above.
CLOCK_REPORT := $(CHECKS_DIR)/clock_report.tsv
.PHONY: clock-report
clock-report: handoff-inputs scripts/clock_report.py
	@$(PYTHON) scripts/clock_report.py --def $(CHECK_DEF) --clock-dir $(CHECKS_DIR)/clock \
	  --power-dir $(CHECKS_DIR)/power --hold-summary $(HOLD_DIR)/summary.txt --out $(CLOCK_REPORT)
