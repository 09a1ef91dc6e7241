# -----------------------------------------------------------------------------
# flow.mk: synthesis, floorplan and placement targets
# -----------------------------------------------------------------------------

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BTK_ROOT  := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(BTK_ROOT)/build
STAGE_DIR := $(BUILD_DIR)/btk
ORFS_DIR  := $(BUILD_DIR)/orfs
VIEWS_DIR := $(BUILD_DIR)/views
THREADS   ?= 8

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# A stage repeats exactly only at the thread count it was built with, so the
# stages after the second electrical round keep the counts of run C8
# (5_5 at 12 threads, 5_6 to 6_final at 14), and every other stage THREADS.
# THREADS_<stage>=N on the command line sets one stage's count.
THREADS_5_5_electrical     ?= 12
THREADS_5_6_electrical     ?= 14
THREADS_5_7_electrical_eco ?= 14
THREADS_6_final            ?= 14
stage_openroad = openroad -no_init -no_splash -exit -threads $(or $(THREADS_$(1)),$(THREADS))
ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_DIR) \
            BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(THREADS)

export BTK_ROOT BUILD_DIR FLOW_DIR STAGE_DIR

# Flow and kit settings, read in the same order as OpenROAD-flow-scripts
include $(FLOW_DIR)/config.mk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
include $(FLOW_DIR)/back_end.mk

.PHONY: views synth floorplan place flow-checks ci-place floorplan-check floorplan-check-bad clean-flow

# =============================================================================
# Content signatures
# =============================================================================

# A stage is redone when the content of a source changes, not its date: each
# source has a signature file that is rewritten only when its hash changes.
SIG_DIR := $(BUILD_DIR)/sig
sig = $(patsubst $(BTK_ROOT)/%,$(SIG_DIR)/%.sha,$(1))

.PHONY: force
$(SIG_DIR)/%.sha: $(BTK_ROOT)/% force
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# =============================================================================
# Views and synthesis
# =============================================================================

views: $(VIEWS_DIR)/.done

$(VIEWS_DIR)/.done: $(call sig,$(FLOW_DIR)/macro_views.py)
	$(PYTHON) $(FLOW_DIR)/macro_views.py $(VIEWS_DIR)
	touch $@

synth: $(STAGE_DIR)/1_synth.v

# Synthesis reads only the source list of design.json (flow/config.mk), so its
# signature covers that list and not the bench runs beside it
SYNTH_FILES_SIG := $(SIG_DIR)/design.json.files.sha
$(SYNTH_FILES_SIG): $(BTK_ROOT)/design.json force
	@mkdir -p $(dir $@)
	@python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $< \
	  | sha256sum | cut -d' ' -f1 > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAGE_DIR)/1_synth.v: $(VIEWS_DIR)/.done $(SYNTH_FILES_SIG) $(call sig,$(FLOW_DIR)/config.mk \
                        $(wildcard $(BTK_ROOT)/rtl/*.sv) $(BTK_ROOT)/constraints/btk_func.sdc)
	mkdir -p $(STAGE_DIR)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_DIR)/results/sky130hd/btk/base/1_2_yosys.v $@
	cp $(ORFS_DIR)/reports/sky130hd/btk/base/synth_stat.txt $(STAGE_DIR)/1_synth_stat.txt

# =============================================================================
# Own stages
# =============================================================================

# $(call stage,OUTPUT,INPUT,SCRIPT): one OpenROAD session writing one database
define stage
$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/$(2) $(call sig,$(FLOW_DIR)/$(3).tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/config.mk \
                       $(BTK_ROOT)/constraints/btk_func.sdc)
	@mkdir -p $(STAGE_DIR)/logs $(STAGE_DIR)/reports
	@start=$$$$(date +%s); \
	set -o pipefail; $(call stage_openroad,$(1)) $(FLOW_DIR)/$(3).tcl 2>&1 | tee $(STAGE_DIR)/logs/$(1).log > /dev/null \
	  || { tail -20 $(STAGE_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(STAGE_DIR)/logs/times.txt
endef

$(eval $(call stage,2_1_floorplan,1_synth.v,floorplan))
$(eval $(call stage,2_2_scan,2_1_floorplan.odb,scan_swap))
$(eval $(call stage,2_3_tap,2_2_scan.odb,tapcell))
$(eval $(call stage,2_4_pdn,2_3_tap.odb,pdn))
$(eval $(call stage,3_1_place_gp,2_floorplan.odb,place_global))
$(eval $(call stage,3_2_scan_stitch,3_1_place_gp.odb,scan_stitch))
$(eval $(call stage,3_3_place_resize,3_2_scan_stitch.odb,place_resize))
$(eval $(call stage,3_4_place_dp,3_3_place_resize.odb,place_detail))
$(eval $(call stage,3_2_check,3_2_scan_stitch.odb,check_legal))

floorplan: $(STAGE_DIR)/2_floorplan.odb

$(STAGE_DIR)/2_floorplan.odb: $(STAGE_DIR)/2_4_pdn.odb
	cp $< $@

place: $(STAGE_DIR)/3_place.odb

$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/3_4_place_dp.odb
	cp $< $@

# =============================================================================
# Clock tree to GDS
# =============================================================================

BACK_END := $(FLOW_DIR)/constraints.tcl $(FLOW_DIR)/back_end.mk $(FLOW_DIR)/clock_balance.tcl

$(eval $(call stage,4_cts,3_place.odb,cts))
$(eval $(call stage,5_0_antennas,4_cts.odb,grt_antennas))
$(eval $(call stage,5_0_balance,5_0_antennas.odb,clock_route_balance))
$(eval $(call stage,5_1_grt,5_0_balance.odb,global_route))
$(eval $(call stage,5_2_route,5_1_grt.odb,detail_route))
$(eval $(call stage,5_3_eco,5_2_route.odb,post_route))
# Stage 5_4_electrical judges every net on the extraction of the detailed
# routes and repairs the ones over the slew limit by kind, and the SRAM
# outputs over capacitance. Its round on run F6 took slew from 501 to 142
# pins and cleared the antenna net; the hold it broke there (-0.447 ns) came
# from copies of clock buffers, which it now leaves out by default
# (runs/f7_electrical_repair.rst). Stage 5_3_eco, the repair on the placement
# estimate, is off the path (make eco).
$(eval $(call stage,5_4_electrical,5_2_route.odb,electrical_repair))
# Stage 5_7_electrical_eco repairs the kinds of miss that the rounds leave
# or make again (a slow driver at its largest drive, SRAM outputs over
# capacitance) by ECO on the last round's routes (flow/electrical_eco.tcl)
$(eval $(call stage,5_7_electrical_eco,5_6_electrical.odb,electrical_eco))
$(eval $(call stage,6_final,5_7_electrical_eco.odb,finish))

# Stages 5_5_electrical and 5_6_electrical are further rounds of the same
# script, each on the database of the round before, with the clock tree's
# slow nets split and the diode names held (flow/electrical_second.tcl,
# flow/electrical_third.tcl). The script reads 5_2_route.odb and writes
# 5_4_electrical*.odb under STAGE_DIR, so each runs in a folder of its own
# (build/btk/5_5, build/btk/5_6) whose 5_2_route.odb is a link to the
# input, and its database and extractions are copied out under its name.
# $(call electrical_round,OUTPUT,INPUT,SCRIPT)
define electrical_round
$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/$(2).odb \
  $(call sig,$(FLOW_DIR)/$(3).tcl $(FLOW_DIR)/electrical_second.tcl $(FLOW_DIR)/antenna_names.tcl \
             $(FLOW_DIR)/electrical_repair.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/config.mk \
             $(BTK_ROOT)/constraints/btk_func.sdc)
	@rm -rf $(STAGE_DIR)/$(subst _electrical,,$(1))
	@mkdir -p $(STAGE_DIR)/$(subst _electrical,,$(1))/logs $(STAGE_DIR)/$(subst _electrical,,$(1))/reports $(STAGE_DIR)/logs
	ln -s ../$(2).odb $(STAGE_DIR)/$(subst _electrical,,$(1))/5_2_route.odb
	@start=$$$$(date +%s); \
	set -o pipefail; STAGE_DIR=$(STAGE_DIR)/$(subst _electrical,,$(1)) $(call stage_openroad,$(1)) $(FLOW_DIR)/$(3).tcl 2>&1 \
	  | tee $(STAGE_DIR)/logs/$(1).log > /dev/null || { tail -20 $(STAGE_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(STAGE_DIR)/logs/times.txt
	for corner in slow fast; do \
	  cp $(STAGE_DIR)/$(subst _electrical,,$(1))/5_4_electrical_$$$$corner.spef $(STAGE_DIR)/$(1)_$$$$corner.spef; \
	done
	cp $(STAGE_DIR)/$(subst _electrical,,$(1))/5_4_electrical.odb $$@
endef
$(eval $(call electrical_round,5_5_electrical,5_4_electrical,electrical_second))
$(eval $(call electrical_round,5_6_electrical,5_5_electrical,electrical_third))

$(STAGE_DIR)/4_cts.odb $(STAGE_DIR)/5_0_antennas.odb $(STAGE_DIR)/5_0_balance.odb $(STAGE_DIR)/5_1_grt.odb $(STAGE_DIR)/5_2_route.odb $(STAGE_DIR)/5_3_eco.odb \
  $(STAGE_DIR)/5_4_electrical.odb $(STAGE_DIR)/5_5_electrical.odb $(STAGE_DIR)/5_6_electrical.odb \
  $(STAGE_DIR)/5_7_electrical_eco.odb $(STAGE_DIR)/6_final.odb: $(call sig,$(BACK_END))

# The repair stages on the routes share flow/route_eco.tcl and extract in
# sessions of flow/extract.tcl
$(STAGE_DIR)/5_3_eco.odb $(STAGE_DIR)/5_4_electrical.odb $(STAGE_DIR)/5_5_electrical.odb $(STAGE_DIR)/5_6_electrical.odb \
  $(STAGE_DIR)/5_7_electrical_eco.odb: $(call sig,$(FLOW_DIR)/extract.tcl $(FLOW_DIR)/route_eco.tcl)
$(STAGE_DIR)/5_7_electrical_eco.odb: $(call sig,$(FLOW_DIR)/antenna_names.tcl)

.PHONY: cts grt route eco electrical electrical-second electrical-third electrical-eco final gds
cts: $(STAGE_DIR)/4_cts.odb
grt: $(STAGE_DIR)/5_1_grt.odb
route: $(STAGE_DIR)/5_2_route.odb
eco: $(STAGE_DIR)/5_3_eco.odb
electrical: $(STAGE_DIR)/5_4_electrical.odb
electrical-second: $(STAGE_DIR)/5_5_electrical.odb
electrical-third: $(STAGE_DIR)/5_6_electrical.odb
electrical-eco: $(STAGE_DIR)/5_7_electrical_eco.odb
final: $(STAGE_DIR)/6_final.odb
gds: $(STAGE_DIR)/6_final.gds

$(STAGE_DIR)/6_final.v $(STAGE_DIR)/6_final.def $(STAGE_DIR)/6_final.spef: $(STAGE_DIR)/6_final.odb

# KLayout's DEF reader names fill shapes LAYER.FILL, which the platform's map
# leaves out, so the kit's metal fill layers (datatype 28) are added to it.
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

$(STAGE_DIR)/klayout.lyt: $(VIEWS_DIR)/.done
	cp $(TECH_LEF) $(STAGE_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $@ --lef-files $(STAGE_DIR)/klayout_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(STAGE_DIR)
	sed -i "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS)'areaid.analog|" $@
	grep -q "met1.FILL : 36/28" $@

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/klayout.lyt
	set -o pipefail; klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(STAGE_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(STAGE_DIR)/logs/6_gds.log | tail -5
	! grep -i "error\|warn" $(STAGE_DIR)/logs/6_gds.log

include $(FLOW_DIR)/handoff.mk

# Gate netlist of any stage database, for the own simulations
$(STAGE_DIR)/%.netlist.v: $(STAGE_DIR)/%.odb $(FLOW_DIR)/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) $(FLOW_DIR)/write_netlist.tcl > $(STAGE_DIR)/logs/$*.netlist.log 2>&1

# =============================================================================
# Checks
# =============================================================================

CHECK_DB ?= $(STAGE_DIR)/3_place.odb

# Macros, taps and the grid on the floorplan; constraints in both modes and
# supply pins on the stitched global placement
flow-checks: $(STAGE_DIR)/2_floorplan.odb $(STAGE_DIR)/3_2_scan_stitch.odb
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/check_grid.tcl 2>&1 | tee $(STAGE_DIR)/logs/check_grid.log | grep -E "^(Check|Error)"
	set -o pipefail; SIGNOFF_MODE=func $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl 2>&1 \
	  | tee $(STAGE_DIR)/logs/check_func.log | grep -E "^(Check|Error)"
	set -o pipefail; SIGNOFF_MODE=shift $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl 2>&1 \
	  | tee $(STAGE_DIR)/logs/check_shift.log | grep -E "^(Check|Error)"

floorplan-check: $(CHECK_DB)
	openroad -python -no_init -no_splash -exit $(BTK_ROOT)/scripts/check_floorplan.py $(CHECK_DB)

# The check must fail on a database broken by tests/cases/floorplan_bad.tcl,
# at exactly the faults put in: a mirrored macro, a pin on the wrong edge and
# a cut chain, which also leaves flops off every chain.
floorplan-check-bad: $(CHECK_DB)
	GOOD_DB=$(CHECK_DB) BAD_DB=$(STAGE_DIR)/bad_floorplan.odb \
	  $(OPENROAD) $(BTK_ROOT)/tests/cases/floorplan_bad.tcl > $(STAGE_DIR)/logs/floorplan_bad.log 2>&1
	! openroad -python -no_init -no_splash -exit $(BTK_ROOT)/scripts/check_floorplan.py \
	  $(STAGE_DIR)/bad_floorplan.odb > $(STAGE_DIR)/logs/check_floorplan_bad.log 2>&1
	grep "^FAIL" $(STAGE_DIR)/logs/check_floorplan_bad.log
	test "$$(grep -c '^FAIL' $(STAGE_DIR)/logs/check_floorplan_bad.log)" -eq 4
	grep -q "^FAIL  calibration table in south row middle" $(STAGE_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL  pin edges: cmd_valid on north" $(STAGE_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL  chain 0 on clk_trk" $(STAGE_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL  every scan flop on a chain" $(STAGE_DIR)/logs/check_floorplan_bad.log

# CI: the flow through global placement and scan stitching, then every check.
# The floorplan check reads a legalized copy of the stitched placement, since
# global placement still overlaps the macro halos that legalization clears.
ci-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory synth flow-checks $(STAGE_DIR)/3_2_check.odb && \
	$(MAKE) --no-print-directory floorplan-check floorplan-check-bad CHECK_DB=$(STAGE_DIR)/3_2_check.odb && \
	echo "ci-place: $$(( $$(date +%s) - start )) s"

clean-flow:
	rm -rf $(STAGE_DIR) $(ORFS_DIR) $(VIEWS_DIR)

# Any OpenROAD script in the flow's environment, for studies on a database
.PHONY: run-tcl
run-tcl:
	$(OPENROAD) $(SCRIPT)
