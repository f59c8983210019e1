# Worst path of each path class

PATH_CLASSES_DIR := $(LAYOUT_BUILD)/checks/path_classes
PATH_MODE ?= func

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	@echo "path-classes: $(LAYOUT_BUILD) in mode $(PATH_MODE) at SS, log in $(PATH_CLASSES_DIR)/$(PATH_MODE).log"
	@CHECK_DEF=$(LAYOUT_BUILD)/6_final.def CHECK_SPEF=$(LAYOUT_BUILD)/6_final.spef CHECK_CORNERS=slow:SS PATH_MODE=$(PATH_MODE) \
	  $(OPENROAD) -threads 4 -no_splash -exit scripts/path_classes.tcl > $(PATH_CLASSES_DIR)/$(PATH_MODE).log 2>&1; \
	  status=$$?; grep -E '^(path_classes: [^r]|tns|wns)' $(PATH_CLASSES_DIR)/$(PATH_MODE).log; exit $$status
