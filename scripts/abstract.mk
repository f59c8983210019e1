# Abstract of a speed grade against the released abstract

PYTHON ?= python3
DESIGN ?= jacamar_dsra
ABSTRACT_REFERENCE := views/jacamar_dsra.lef
# The grade's abstract: by default the one that make views writes for the
# layout that make builds
GRADE_ABSTRACT ?= $(if $(LAYOUT_BUILD),$(LAYOUT_BUILD)/views/$(DESIGN).lef)
ABSTRACT_CASES := build/tests/abstract
CHECK_ABSTRACT = $(PYTHON) scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE) --macro $(DESIGN)

.PHONY: check-abstract check-abstract-fails

# Compare the grade's abstract with the released one
check-abstract:
	@test -n "$(GRADE_ABSTRACT)" || \
	  { echo "check-abstract: name the grade's abstract, as in make check-abstract GRADE_ABSTRACT=FILE"; exit 2; }
	@$(CHECK_ABSTRACT) --abstract $(GRADE_ABSTRACT)

# Show that the check refuses every bad copy of the released abstract
# Each case must give exit code 1 and a FAIL line; the released abstract
# against itself, and a copy whose obstructions alone differ, must pass.
check-abstract-fails:
	@rm -rf $(ABSTRACT_CASES)
	@$(PYTHON) tests/bad_abstract.py $(ABSTRACT_REFERENCE) $(ABSTRACT_CASES) --allowed $(ABSTRACT_CASES)/allowed
	@passed=0; failed=0; \
	for abstract in $(ABSTRACT_REFERENCE) $(ABSTRACT_CASES)/allowed/*.lef; do \
	  log=$(ABSTRACT_CASES)/allowed/$$(basename $$abstract .lef).log; \
	  $(CHECK_ABSTRACT) --abstract $$abstract > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "check-abstract-fails: $$abstract passes, as it must"; passed=$$((passed + 1)); \
	  else \
	    echo "check-abstract-fails: $$abstract gave exit code $$status where 0 was due, log in $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for abstract in $(ABSTRACT_CASES)/*.lef; do \
	  [ -f $$abstract ] || { echo "check-abstract-fails: no case written"; failed=$$((failed + 1)); continue; }; \
	  name=$$(basename $$abstract .lef); \
	  log=$(ABSTRACT_CASES)/$$name.log; \
	  $(CHECK_ABSTRACT) --abstract $$abstract > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q ': FAIL' $$log; then \
	    echo "check-abstract-fails: $$name refused, as it must: $$(grep -m 1 ': FAIL' $$log | sed 's/^check_abstract: //')"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "check-abstract-fails: $$name was not refused (exit code $$status), log in $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
