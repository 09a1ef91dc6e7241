# -----------------------------------------------------------------------------
# measure.mk: utilization, clock tree and latency measurements
# -----------------------------------------------------------------------------

MEASURE_DIR ?= $(STAGE_DIR)/measure
CLOCK_CORNERS ?= slow fast

.PHONY: utilization utilization-bad clock-tree clock-tree-bad latency latency-bad

# The targets read a database that the flow has built and never rebuild it,
# so a measurement can run beside the flow.
need_db = @test -f $(1) || { echo "FAIL  no database $(1)"; exit 1; }

# =============================================================================
# Utilization
# =============================================================================

utilization: DB ?= $(STAGE_DIR)/3_place.odb
utilization:
	$(call need_db,$(DB))
	openroad -python -no_init -no_splash -exit $(BTK_ROOT)/scripts/utilization.py $(DB)

# The floorplan before the scan flops and the taps are put in falls below the
# window.
utilization-bad:
	$(call need_db,$(STAGE_DIR)/2_1_floorplan.odb)
	@mkdir -p $(MEASURE_DIR)
	! openroad -python -no_init -no_splash -exit $(BTK_ROOT)/scripts/utilization.py \
	  $(STAGE_DIR)/2_1_floorplan.odb > $(MEASURE_DIR)/utilization_bad.log 2>&1
	grep "^FAIL" $(MEASURE_DIR)/utilization_bad.log
	test "$$(grep -c '^FAIL' $(MEASURE_DIR)/utilization_bad.log)" -eq 1
	grep -q "^FAIL  utilization:" $(MEASURE_DIR)/utilization_bad.log

# =============================================================================
# Clock tree
# =============================================================================

# $(call clock_tree,DB,CORNER,LOG): one corner of one database, on SPEF, or
# on SPEF_PREFIX_slow.spef and SPEF_PREFIX_fast.spef (the post-route stage's
# extractions at the two corners) when SPEF_PREFIX is given, or else on the
# placement estimate
SPEF_PREFIX ?=
clock_spef = $(if $(SPEF_PREFIX),$(SPEF_PREFIX)_$(1).spef,$(SPEF))
clock_tree = set -o pipefail; CLOCK_DB=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(call clock_spef,$(2)) \
  $(OPENROAD) $(BTK_ROOT)/scripts/clock_tree.tcl 2>&1 | tee $(3) | grep -vE "^\[(INFO|WARNING)"

clock-tree: DB ?= $(STAGE_DIR)/4_cts.odb
clock-tree:
	$(call need_db,$(DB))
	@mkdir -p $(MEASURE_DIR)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  $(call clock_tree,$(DB),$$corner,$(MEASURE_DIR)/clock_tree_$$corner.log) || failed=1; \
	done; exit $$failed

# The placed database has no tree, so the clock ports and gates drive their
# registers straight.
clock-tree-bad:
	$(call need_db,$(STAGE_DIR)/3_place.odb)
	@mkdir -p $(MEASURE_DIR)
	! CLOCK_DB=$(STAGE_DIR)/3_place.odb CLOCK_CORNER=slow CLOCK_SPEF= \
	  $(OPENROAD) $(BTK_ROOT)/scripts/clock_tree.tcl > $(MEASURE_DIR)/clock_tree_bad.log 2>&1
	grep "^FAIL" $(MEASURE_DIR)/clock_tree_bad.log
	grep -q "^FAIL  clk_trk register skew" $(MEASURE_DIR)/clock_tree_bad.log

# =============================================================================
# Command latency
# =============================================================================

latency:
	$(PYTHON) $(BTK_ROOT)/scripts/latency.py --work $(MEASURE_DIR)/latency --jobs $(THREADS)

latency-bad:
	@mkdir -p $(MEASURE_DIR)
	! $(PYTHON) $(BTK_ROOT)/scripts/latency.py $(BTK_ROOT)/tests/cases/latency_over.log \
	  > $(MEASURE_DIR)/latency_bad.log 2>&1
	cat $(MEASURE_DIR)/latency_bad.log
	grep -q "^FAIL  latency_cycles: 34" $(MEASURE_DIR)/latency_bad.log
