# Engineering changes on the frozen design
#
# Change 1 drops zero-length descriptors. Change 2 takes every handshake
# output of a domain to 0 as soon as its reset pin falls. The frozen RTL and
# bench stay as they are. This include patches a copy of them in the build
# folder, and the 800 MHz hand-off and the 900 MHz grade are synthesized and
# laid out from that copy.

ECO := jacamar_dsra_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(ECO).toml
ECO_DESIGN := eco/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(FROZEN_RTL))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(FROZEN_BENCH) $(wildcard tb/*.svh))
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch

.PHONY: eco-sources

# Patched copies of the frozen RTL and bench
eco-sources: $(ECO_RTL) $(ECO_BENCH)

$(ECO_RTL) $(ECO_BENCH) &: $(FROZEN_RTL) $(FROZEN_BENCH) $(wildcard tb/*.svh) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

# The 800 MHz hand-off: its layout, views, own checks, floorplan check,
# hand-off pages and patterns
ECO_MAKE = $(MAKE) --no-print-directory HANDOFF=1
.PHONY: eco eco-views eco-views-commit eco-handoff-docs eco-own-checks eco-check-floorplan eco-hold-report eco-reset-gate-report \
  eco-clock-report eco-test-patterns eco-fault-sim eco-pattern-checks eco-bad-cases
eco: eco-sources
	$(ECO_MAKE) finish

eco-views: eco
	$(ECO_MAKE) views

eco-views-commit: eco-views
	$(ECO_MAKE) views-commit

eco-own-checks: eco
	$(ECO_MAKE) own-checks

eco-hold-report: eco
	$(ECO_MAKE) hold-report

eco-reset-gate-report: eco
	$(ECO_MAKE) reset-gate-report

eco-clock-report:
	$(ECO_MAKE) clock-report

eco-check-floorplan: eco
	$(ECO_MAKE) check-floorplan FLOORPLAN_DEF=$(ECO_BUILD)/6_final.def FLOORPLAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
	  FLOORPLAN_OPTIONS=--decap-plan=flow/decap_plan_handoff.json

eco-handoff-docs: eco
	$(ECO_MAKE) layout-picture
	$(ECO_MAKE) handoff-docs doc/layout.png

eco-test-patterns: eco
	$(ECO_MAKE) test-patterns

eco-fault-sim: eco
	$(ECO_MAKE) fault-sim

eco-pattern-checks: eco
	$(ECO_MAKE) pattern-checks

# Bad-input cases of the pattern checks on the hand-off's own patterns
eco-bad-cases: eco
	$(ECO_MAKE) check-patterns-bad cross-check-bad

# Proof that no handshake output of a domain is 1 while its reset is
# asserted, on the patched units, and its refusal of three bad ones: the
# frozen ring node, the frozen grant queue, and the patched ring node
# without the gate on its access request
PROOF_DIR := $(ECO_BUILD)/proof
.PHONY: prove-reset-outputs prove-reset-outputs-bad
prove-reset-outputs: eco-sources
	@tests/formal/prove_reset_outputs.sh $(PROOF_DIR)/patched $(ECO_SRC)/rtl

prove-reset-outputs-bad: eco-sources
	@rm -rf $(PROOF_DIR)/bad && mkdir -p $(PROOF_DIR)/bad/ring $(PROOF_DIR)/bad/queue $(PROOF_DIR)/bad/request
	@cp $(ECO_SRC)/rtl/*.sv $(PROOF_DIR)/bad/ring/ && cp rtl/dsra_ring_node.sv $(PROOF_DIR)/bad/ring/
	@cp $(ECO_SRC)/rtl/*.sv $(PROOF_DIR)/bad/queue/ && cp rtl/dsra_grant_queue.sv $(PROOF_DIR)/bad/queue/
	@cp $(ECO_SRC)/rtl/*.sv $(PROOF_DIR)/bad/request/
	@sed -i 's/assign xfer_request = r.request & ~rst;/assign xfer_request = r.request;/' $(PROOF_DIR)/bad/request/dsra_ring_node.sv
	@grep -q 'assign xfer_request = r.request;' $(PROOF_DIR)/bad/request/dsra_ring_node.sv || \
	  { echo "prove-reset-outputs-bad: the request gate was not found to take out"; exit 1; }
	@tests/formal/prove_reset_outputs.sh $(PROOF_DIR)/bad/ring/proof $(PROOF_DIR)/bad/ring ring_in_ready_quiet
	@tests/formal/prove_reset_outputs.sh $(PROOF_DIR)/bad/queue/proof $(PROOF_DIR)/bad/queue grant_valid_quiet
	@tests/formal/prove_reset_outputs.sh $(PROOF_DIR)/bad/request/proof $(PROOF_DIR)/bad/request ring_request_quiet
