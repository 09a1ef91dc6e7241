# -----------------------------------------------------------------------------
# eco.mk: Revision B ECO on the routed base database
# -----------------------------------------------------------------------------

ECO_DIR     := $(BTK_ROOT)/eco
BASE_DB     ?= $(STAGE_DIR)/6_final.odb
REVB_DIR    ?= $(BUILD_DIR)/revb
REVB_CONFIG := signoff/btk_revb.toml

export ECO_DIR BASE_DB REVB_DIR

.PHONY: revb revb-signoff revb-picture eco-compare eco-compare-bad revb-sdc-check revb-sdc-check-bad

# =============================================================================
# Stages
# =============================================================================

REVB_SOURCES := $(ECO_DIR)/revb_setup.tcl $(FLOW_DIR)/antenna_names.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/config.mk $(FLOW_DIR)/back_end.mk \
                $(BTK_ROOT)/constraints/btk_revb_func.sdc

# $(call revb_stage,OUTPUT,INPUT,SCRIPT): one OpenROAD session writing one database
define revb_stage
$(REVB_DIR)/$(1).odb: $(2) $(call sig,$(ECO_DIR)/$(3).tcl $(REVB_SOURCES))
	@mkdir -p $(REVB_DIR)/logs $(REVB_DIR)/reports
	@start=$$$$(date +%s); \
	set -o pipefail; $(OPENROAD) $(ECO_DIR)/$(3).tcl 2>&1 | tee $(REVB_DIR)/logs/$(1).log > /dev/null \
	  || { tail -20 $(REVB_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(REVB_DIR)/logs/times.txt
endef

$(eval $(call revb_stage,revb_1_pins,$(BASE_DB),revb_pins))
$(eval $(call revb_stage,revb_2_route,$(REVB_DIR)/revb_1_pins.odb,revb_route))
$(eval $(call revb_stage,revb_final,$(REVB_DIR)/revb_2_route.odb,revb_finish))

$(REVB_DIR)/revb_final.v $(REVB_DIR)/revb_final.def $(REVB_DIR)/revb_final.spef: $(REVB_DIR)/revb_final.odb
$(REVB_DIR)/revb_frozen.toml: $(REVB_DIR)/revb_final.odb

# The technology file finds its LEFs beside the DEF, so Revision B has its own
# copy in its own folder. The base database stands for the views it was made
# with.
$(REVB_DIR)/klayout.lyt: $(BASE_DB)
	@mkdir -p $(REVB_DIR)
	cp $(TECH_LEF) $(REVB_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $@ --lef-files $(REVB_DIR)/klayout_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(REVB_DIR)
	sed -i "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS)'areaid.analog|" $@
	grep -q "met1.FILL : 36/28" $@

$(REVB_DIR)/revb_final.gds: $(REVB_DIR)/revb_final.odb $(REVB_DIR)/klayout.lyt
	set -o pipefail; klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(REVB_DIR)/revb_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(REVB_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REVB_DIR)/logs/revb_gds.log | tail -5
	! grep -i "error\|warn" $(REVB_DIR)/logs/revb_gds.log

revb: $(REVB_DIR)/revb_final.gds

# =============================================================================
# Checks
# =============================================================================

ECO_DUMP = DUMP_DB=$(1) DUMP_OUT=$(2) $(OPENROAD) $(BTK_ROOT)/scripts/eco_dump.tcl > $(2).log 2>&1 \
           || { tail -20 $(2).log; exit 1; }

# Disturbed cells against the cap of 1,000, clock tree, flops, macros and pins
eco-compare: $(BASE_DB) $(REVB_DIR)/revb_final.odb
	$(call ECO_DUMP,$(BASE_DB),$(REVB_DIR)/base_cells.txt)
	$(call ECO_DUMP,$(REVB_DIR)/revb_final.odb,$(REVB_DIR)/revb_cells.txt)
	set -o pipefail; $(PYTHON) $(BTK_ROOT)/scripts/eco_compare.py $(REVB_DIR)/base_cells.txt \
	  $(REVB_DIR)/revb_cells.txt --moved-pins 'cmd_*' | tee $(REVB_DIR)/reports/eco_compare.txt

# The compare must fail on tests/cases/eco_bad_cells.txt at exactly the faults
# put in: an added flop, a resized clock buffer, a moved macro and a moved scan
# pin, and on the cap when the cap is lowered below the cells it moves.
eco-compare-bad:
	@mkdir -p $(REVB_DIR)/reports
	! $(PYTHON) $(BTK_ROOT)/scripts/eco_compare.py $(BTK_ROOT)/tests/cases/eco_base_cells.txt \
	  $(BTK_ROOT)/tests/cases/eco_bad_cells.txt --moved-pins 'cmd_*' > $(REVB_DIR)/reports/eco_compare_bad.txt
	grep "^FAIL" $(REVB_DIR)/reports/eco_compare_bad.txt
	test "$$(grep -c '^FAIL' $(REVB_DIR)/reports/eco_compare_bad.txt)" -eq 4
	grep -q "^FAIL  flops added: 1 " $(REVB_DIR)/reports/eco_compare_bad.txt
	grep -q "^FAIL  clock tree changed: 1 cells (clkbuf_1_0_0_clk_trk)" $(REVB_DIR)/reports/eco_compare_bad.txt
	grep -q "^FAIL  macros changed: 1 (u_cal/u_sram)" $(REVB_DIR)/reports/eco_compare_bad.txt
	grep -q "^FAIL  frozen pins changed: 1 (scan_en)" $(REVB_DIR)/reports/eco_compare_bad.txt
	! $(PYTHON) $(BTK_ROOT)/scripts/eco_compare.py $(BTK_ROOT)/tests/cases/eco_base_cells.txt \
	  $(BTK_ROOT)/tests/cases/eco_bad_cells.txt --moved-pins 'cmd_*' --cap 3 > $(REVB_DIR)/reports/eco_compare_cap.txt
	grep -q "^FAIL  disturbed cells: 8 over the cap of 3" $(REVB_DIR)/reports/eco_compare_cap.txt

# Revision B's port budgets against the base constraints, both modes
SDC_CHECK_DB ?= $(BASE_DB)

revb-sdc-check: $(SDC_CHECK_DB)
	@mkdir -p $(REVB_DIR)/reports
	$(PYTHON) $(BTK_ROOT)/scripts/check_revb_sdc.py $(SDC_CHECK_DB) $(REVB_DIR)/sdc \
	  $(BTK_ROOT)/constraints/btk_revb_func.sdc $(BTK_ROOT)/constraints/btk_revb_shift.sdc

# The check must fail on tests/cases/revb_func_bad.sdc, whose command budget
# is 6.0 ns and whose smp_first input keeps the base 4.2 ns: 22 command ports
# and one sample input.
revb-sdc-check-bad: $(SDC_CHECK_DB)
	@mkdir -p $(REVB_DIR)/reports
	! $(PYTHON) $(BTK_ROOT)/scripts/check_revb_sdc.py $(SDC_CHECK_DB) $(REVB_DIR)/sdc_bad \
	  $(BTK_ROOT)/tests/cases/revb_func_bad.sdc $(BTK_ROOT)/constraints/btk_revb_shift.sdc \
	  > $(REVB_DIR)/reports/revb_sdc_bad.txt 2>&1
	grep "^FAIL" $(REVB_DIR)/reports/revb_sdc_bad.txt | head -3
	test "$$(grep -c '^FAIL' $(REVB_DIR)/reports/revb_sdc_bad.txt)" -eq 23
	grep -q "^FAIL  func set_input_delay -max smp_first: 4.2 ns" $(REVB_DIR)/reports/revb_sdc_bad.txt
	grep -q "^FAIL  func set_output_delay -max cmd_valid: 6.0 ns" $(REVB_DIR)/reports/revb_sdc_bad.txt

# =============================================================================
# Sign-off and picture
# =============================================================================

# REVB_SIGNOFF_OPTIONS can point the configuration's folders elsewhere (-D revb=...)
# or narrow the run (--only, --out).
REVB_SIGNOFF_OPTIONS ?=

revb-signoff: $(REVB_DIR)/revb_final.gds $(REVB_DIR)/revb_frozen.toml
	signoff run $(REVB_CONFIG) $(REVB_SIGNOFF_OPTIONS)

# runs/revb_pins.png, the south edge of the Revision B database
revb-picture: $(REVB_DIR)/revb_final.odb
	DB=$< OUT=$(REVB_DIR)/revb_pins.txt $(OPENROAD) $(ECO_DIR)/revb_picture.tcl > $(REVB_DIR)/logs/revb_picture.log 2>&1
	$(PYTHON) $(ECO_DIR)/revb_picture.py $(REVB_DIR)/revb_pins.txt $(BTK_ROOT)/runs/revb_pins.png
