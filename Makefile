# -----------------------------------------------------------------------------
# Makefile: build, check and hand-off targets of the beam tracker
# -----------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
CONFIG := signoff/btk.toml

.PHONY: all test model-test cases function early-check ci-gate signoff picture

all: test

include flow/flow.mk
include tests/gate/gate.mk
include scripts/measure.mk
include tests/formal/formal.mk
-include eco/eco.mk

# =============================================================================
# Function
# =============================================================================

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# =============================================================================
# Continuous integration
# =============================================================================

# The legalized and stitched database of ci-place, held to the constraints and taps
early-check: $(STAGE_DIR)/3_2_check.odb
	signoff run $(CONFIG) --early $(STAGE_DIR)/3_2_check.odb --out build/signoff/early

# Scan shift and reset runs, each with its failing case, on the stitched
# placement's netlist
ci-gate: $(STAGE_DIR)/3_2_scan_stitch.netlist.v
	$(MAKE) --no-print-directory scan-shift scan-shift-bad reset-sim reset-sim-bad NETLIST=$<

test: model-test function select-check select-check-bad ci-place early-check ci-gate

# =============================================================================
# Sign-off
# =============================================================================

# Both revisions, rebuilt where their sources changed; Revision B is signed
# off even when the base is not
# (SIGNOFF_OPTIONS, for example --record -j 8, goes to both runs)
SIGNOFF_OPTIONS ?=
# (the two runs are independent, each in its own build/signoff folder, so
# make -j 2 runs the base's sign-off beside Revision B's ECO)
.PHONY: signoff-base signoff-revb
signoff: signoff-base signoff-revb
	@status=0; for rc in $(BUILD_DIR)/signoff_btk.rc $(BUILD_DIR)/signoff_btk_revb.rc; do \
	  test "$$(cat $$rc 2>/dev/null)" = 0 || { echo "$$rc: $$(cat $$rc 2>/dev/null || echo missing)"; status=1; }; \
	done; exit $$status

signoff-base: $(STAGE_DIR)/6_final.gds
	@rm -f $(BUILD_DIR)/signoff_btk.rc
	signoff run $(CONFIG) $(SIGNOFF_OPTIONS); echo $$? > $(BUILD_DIR)/signoff_btk.rc

signoff-revb: $(REVB_DIR)/revb_final.gds $(REVB_DIR)/revb_frozen.toml
	@rm -f $(BUILD_DIR)/signoff_btk_revb.rc
	signoff run $(REVB_CONFIG) $(SIGNOFF_OPTIONS); echo $$? > $(BUILD_DIR)/signoff_btk_revb.rc

# =============================================================================
# Pictures
# =============================================================================

# runs/layout.png, from the routed database before fill, which covers every row
PICTURE_DB ?= $(STAGE_DIR)/5_7_electrical_eco.odb
picture: $(PICTURE_DB)
	DB=$< OUT=$(STAGE_DIR)/placement.txt openroad -no_init -no_splash -exit scripts/placement_picture.tcl
	$(PYTHON) scripts/placement_picture.py $(STAGE_DIR)/placement.txt runs/layout.png 1200
