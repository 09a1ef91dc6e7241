# -----------------------------------------------------------------------------
# handoff.mk: hand-off views of both revisions and their read-back
# -----------------------------------------------------------------------------

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_JOBS    ?= 3
HANDOFF_CORNERS := ss tt ff

# Inputs of each revision. The targets read them and never rebuild them, so
# views can be written beside a running flow; make handoff builds them first.
BASE_ODB     ?= $(STAGE_DIR)/6_final.odb
BASE_GDS     ?= $(STAGE_DIR)/6_final.gds
BASE_NETLIST ?= $(STAGE_DIR)/6_final.v
REVB_DIR     ?= $(BUILD_DIR)/revb
REVB_ODB     ?= $(REVB_DIR)/revb_final.odb
REVB_GDS     ?= $(REVB_DIR)/revb_final.gds
REVB_NETLIST ?= $(REVB_DIR)/revb_final.v

base_ODB       = $(BASE_ODB)
base_GDS       = $(BASE_GDS)
base_NETLIST   = $(BASE_NETLIST)
base_func_SDC  = $(BTK_ROOT)/constraints/btk_func.sdc
base_shift_SDC = $(BTK_ROOT)/constraints/btk_shift.sdc
revb_ODB       = $(REVB_ODB)
revb_GDS       = $(REVB_GDS)
revb_NETLIST   = $(REVB_NETLIST)
revb_func_SDC  = $(BTK_ROOT)/constraints/btk_revb_func.sdc
revb_shift_SDC = $(BTK_ROOT)/constraints/btk_revb_shift.sdc

# Corners: the kit's cells, the SRAMs' typical view and the kit's OpenRCX rules
CORNER_ss := ss_100C_1v60
CORNER_tt := tt_025C_1v80
CORNER_ff := ff_n40C_1v95
RCX_ss    := max
RCX_tt    := nom
RCX_ff    := min
corner_libs = $(KIT_LIBS)/sky130_fd_sc_hd__$(CORNER_$(1)).lib $(ADDITIONAL_LIBS)
corner_rcx  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RCX_$(1)).calibre

HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA      := sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# The read-back compares port slack without derates, which the timing model
# leaves out. Only a set_max_delay that ignores clock latency can differ: the
# model turns it into a setup check against the clock tree.
SDC_TOLERANCE     := 0.005
LIBERTY_TOLERANCE := 0.005
LIBERTY_EXCLUDED  := rst_trk_n rst_cfg_n

.PHONY: handoff handoff-base handoff-revb handoff-check-bad

# =============================================================================
# Both revisions
# =============================================================================

handoff: $(BASE_ODB) $(BASE_GDS) $(BASE_NETLIST) $(REVB_ODB) $(REVB_GDS) $(REVB_NETLIST)
	$(MAKE) --no-print-directory handoff-base handoff-revb

# Each revision's views are written afresh from its database
handoff-base handoff-revb: handoff-%:
	@for file in $($*_ODB) $($*_GDS) $($*_NETLIST) $($*_func_SDC) $($*_shift_SDC); do \
	  test -f $$file || { echo "FAIL  $*: no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/check
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_DIR)/$*/check/readback.txt
	cat $(HANDOFF_DIR)/$*/check/readback.txt
	ls -l $(HANDOFF_DIR)/$*

# =============================================================================
# Views and read-back of one revision
# =============================================================================

# $(call handoff_revision,REVISION): files of one revision
define handoff_revision
$(1)_OUT := $(HANDOFF_DIR)/$(1)

$$($(1)_OUT)/btk.gds:
	cp $$($(1)_GDS) $$@

$$($(1)_OUT)/btk.v:
	cp $$($(1)_NETLIST) $$@

$$($(1)_OUT)/btk.lef $$($(1)_OUT)/check/pins.txt: $$($(1)_OUT)/btk_ss.lib

$$($(1)_OUT)/check/lef.log: $$($(1)_OUT)/btk.lef $$($(1)_OUT)/check/pins.txt $(BTK_ROOT)/scripts/handoff_lef.tcl \
                            $(BTK_ROOT)/tests/handoff/btk_top.v
	set -o pipefail; LEF_VIEW=$$< LEF_PINS=$$($(1)_OUT)/check/pins.txt LEF_REVISION=$(1) \
	  $(HANDOFF_OPENROAD) $(BTK_ROOT)/scripts/handoff_lef.tcl 2>&1 | grep -E "^(pass|FAIL|Error|\[ERROR)|failed$$$$" | tee $$@.new && mv $$@.new $$@

$$($(1)_OUT)/check/gds.log: $$($(1)_OUT)/btk.gds $$($(1)_OUT)/btk.lef $(BTK_ROOT)/scripts/handoff_gds.py
	set -o pipefail; $(PYTHON_EXE) $(BTK_ROOT)/scripts/handoff_gds.py $$(wordlist 1,2,$$^) 2>&1 | tee $$@.new && mv $$@.new $$@

# Every view read back once
$(1)_CHECKS := $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_OUT)/check/sdc_func_$$(corner).log \
                 $$($(1)_OUT)/check/sdc_shift_$$(corner).log $$($(1)_OUT)/check/liberty_$$(corner).log) \
               $$($(1)_OUT)/check/lef.log $$($(1)_OUT)/check/gds.log

$$($(1)_OUT)/check/readback.txt: $$($(1)_CHECKS)
	grep -h "^\(pass\|FAIL\)" $$^ > $$@.new
	grep -h "parasitics" $$($(1)_OUT)/check/mode_*.txt $$($(1)_OUT)/check/netlist_*.txt >> $$@.new
	! grep -q "FAIL" $$@.new
	mv $$@.new $$@
endef

# $(call handoff_corner,REVISION,CORNER): parasitics, timing view and timing
# read-back of one corner
define handoff_corner
$$($(1)_OUT)/btk_$(2).spef: $(BTK_ROOT)/scripts/handoff_extract.tcl
	HANDOFF_ODB=$$($(1)_ODB) HANDOFF_CORNER=$(2) HANDOFF_RULES=$(call corner_rcx,$(2)) HANDOFF_SPEF=$$@ \
	  $(HANDOFF_OPENROAD) $$< > $$($(1)_OUT)/check/extract_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $$($(1)_OUT)/check/extract_$(2).log; exit 1; }

# One corner a session, and the abstract with the slow one
$$($(1)_OUT)/btk_$(2).lib: $$($(1)_OUT)/btk_$(2).spef $(FLOW_DIR)/abstract.tcl
	HANDOFF_ODB=$$($(1)_ODB) HANDOFF_CORNER=$(2) HANDOFF_OUT=$$($(1)_OUT) HANDOFF_LIBS="$(call corner_libs,$(2))" \
	  HANDOFF_FUNC_SDC=$$($(1)_func_SDC) HANDOFF_WRITE_LEF=$(if $(filter ss,$(2)),1,0) \
	  $(HANDOFF_OPENROAD) $(FLOW_DIR)/abstract.tcl > $$($(1)_OUT)/check/abstract_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $$($(1)_OUT)/check/abstract_$(2).log; exit 1; }

# The netlist without drivers, against the timing view in the test top
$$($(1)_OUT)/check/netlist_ideal_$(2).txt: $$($(1)_OUT)/btk.v $$($(1)_OUT)/btk_$(2).spef $$($(1)_OUT)/btk_func_$(2).sdc \
                                           $(BTK_ROOT)/scripts/handoff_ports.tcl
	PORTS_CORNER=$(2) PORTS_DESIGN=$$< PORTS_TOP=btk PORTS_SPEF=$$(word 2,$$^) PORTS_SDC=$$(word 3,$$^) \
	  PORTS_DRIVERS=0 PORTS_LIBS="$(call corner_libs,$(2))" PORTS_OUT=$$@ \
	  $(HANDOFF_STA) $(BTK_ROOT)/scripts/handoff_ports.tcl > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@; tail -20 $$(basename $$@).log; exit 1; }

$$($(1)_OUT)/check/top_$(2).txt: $$($(1)_OUT)/btk_$(2).lib $$($(1)_OUT)/btk_func_$(2).sdc \
                                 $(BTK_ROOT)/tests/handoff/btk_top.v $(BTK_ROOT)/scripts/handoff_ports.tcl
	PORTS_CORNER=$(2) PORTS_DESIGN=$(BTK_ROOT)/tests/handoff/btk_top.v PORTS_TOP=btk_top PORTS_SPEF= \
	  PORTS_SDC=$$(word 2,$$^) PORTS_DRIVERS=0 PORTS_LIBS="$(call corner_libs,$(2)) $$<" PORTS_OUT=$$@ \
	  $(HANDOFF_STA) $(BTK_ROOT)/scripts/handoff_ports.tcl > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@; tail -20 $$(basename $$@).log; exit 1; }

$$($(1)_OUT)/check/liberty_$(2).log: $$($(1)_OUT)/check/netlist_ideal_$(2).txt $$($(1)_OUT)/check/top_$(2).txt \
                                     $(BTK_ROOT)/scripts/handoff_compare.py
	set -o pipefail; $(PYTHON) $(BTK_ROOT)/scripts/handoff_compare.py "$(1) liberty $(2)" nominal \
	  $$(wordlist 1,2,$$^) $(LIBERTY_TOLERANCE) $(LIBERTY_EXCLUDED) | tee $$@.new && mv $$@.new $$@
endef

# $(call handoff_mode,REVISION,MODE,CORNER): stand-alone SDC and its read-back
define handoff_mode
# Mean clock arrivals and port slack of the mode SDC on the database
$$($(1)_OUT)/check/mode_$(2)_$(3).txt: $$($(1)_OUT)/btk_$(3).spef $(BTK_ROOT)/scripts/handoff_ports.tcl
	PORTS_CORNER=$(3) PORTS_DESIGN=$$($(1)_ODB) PORTS_SPEF=$$< PORTS_SDC=$$($(1)_$(2)_SDC) PORTS_DRIVERS=1 \
	  PORTS_LIBS="$(call corner_libs,$(3))" PORTS_OUT=$$@ \
	  $(HANDOFF_OPENROAD) $(BTK_ROOT)/scripts/handoff_ports.tcl > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@; tail -20 $$(basename $$@).log; exit 1; }

$$($(1)_OUT)/btk_$(2)_$(3).sdc: $$($(1)_OUT)/check/mode_$(2)_$(3).txt $(BTK_ROOT)/scripts/handoff_sdc.py
	$(PYTHON) $(BTK_ROOT)/scripts/handoff_sdc.py $$($(1)_$(2)_SDC) $$< $(CORNER_$(3)) $$@

# The netlist, SPEF and SDC as handed off
$$($(1)_OUT)/check/netlist_$(2)_$(3).txt: $$($(1)_OUT)/btk.v $$($(1)_OUT)/btk_$(3).spef $$($(1)_OUT)/btk_$(2)_$(3).sdc \
                                          $(BTK_ROOT)/scripts/handoff_ports.tcl
	PORTS_CORNER=$(3) PORTS_DESIGN=$$< PORTS_TOP=btk PORTS_SPEF=$$(word 2,$$^) PORTS_SDC=$$(word 3,$$^) \
	  PORTS_DRIVERS=1 PORTS_LIBS="$(call corner_libs,$(3))" PORTS_OUT=$$@ \
	  $(HANDOFF_STA) $(BTK_ROOT)/scripts/handoff_ports.tcl > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@; tail -20 $$(basename $$@).log; exit 1; }

$$($(1)_OUT)/check/sdc_$(2)_$(3).log: $$($(1)_OUT)/check/mode_$(2)_$(3).txt $$($(1)_OUT)/check/netlist_$(2)_$(3).txt \
                                      $(BTK_ROOT)/scripts/handoff_compare.py
	set -o pipefail; $(PYTHON) $(BTK_ROOT)/scripts/handoff_compare.py "$(1) sdc $(2) $(3)" nominal \
	  $$(wordlist 1,2,$$^) $(SDC_TOLERANCE) | tee $$@.new && mv $$@.new $$@
endef

$(foreach revision,base revb,$(eval $(call handoff_revision,$(revision))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(corner))) \
    $(foreach mode,func shift,$(eval $(call handoff_mode,$(revision),$(mode),$(corner))))))

# =============================================================================
# Failing cases
# =============================================================================

# Each read-back check must fail on the base views broken by the scripts in
# tests/cases/, at exactly the faults put in. The 98 sample inputs of the
# broken SDC fail setup and hold each.
BAD_DIR := $(HANDOFF_DIR)/bad

handoff-check-bad:
	@test -f $(base_OUT)/check/readback.txt || { echo "FAIL  no base views in $(base_OUT), run make handoff-base"; exit 1; }
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	$(PYTHON) $(BTK_ROOT)/tests/cases/handoff_views_bad.py $(base_OUT) $(BAD_DIR)
	$(PYTHON_EXE) $(BTK_ROOT)/tests/cases/handoff_gds_bad.py $(base_OUT)/btk.gds $(BAD_DIR)/btk.gds
	! $(PYTHON) $(BTK_ROOT)/scripts/handoff_sdc.py $(BTK_ROOT)/tests/cases/handoff_sdc_bad.sdc \
	  $(base_OUT)/check/mode_func_ss.txt $(CORNER_ss) $(BAD_DIR)/refused.sdc 2> $(BAD_DIR)/sdc_writer.log
	grep -q "^handoff_sdc: expected one -max or -min value" $(BAD_DIR)/sdc_writer.log
	! PORTS_CORNER=ss PORTS_DESIGN=$(base_OUT)/btk.v PORTS_TOP=btk PORTS_SPEF=$(BAD_DIR)/btk_ss.spef \
	  PORTS_SDC=$(base_OUT)/btk_func_ss.sdc PORTS_DRIVERS=1 PORTS_LIBS="$(call corner_libs,ss)" \
	  PORTS_OUT=$(BAD_DIR)/spef.txt $(HANDOFF_STA) $(BTK_ROOT)/scripts/handoff_ports.tcl > $(BAD_DIR)/spef.log 2>&1
	grep "^check parasitics FAIL 3 loaded drivers unannotated" $(BAD_DIR)/spef.txt
	PORTS_CORNER=ss PORTS_DESIGN=$(base_OUT)/btk.v PORTS_TOP=btk PORTS_SPEF=$(base_OUT)/btk_ss.spef \
	  PORTS_SDC=$(BAD_DIR)/btk_func_ss.sdc PORTS_DRIVERS=1 PORTS_LIBS="$(call corner_libs,ss)" \
	  PORTS_OUT=$(BAD_DIR)/sdc.txt $(HANDOFF_STA) $(BTK_ROOT)/scripts/handoff_ports.tcl > $(BAD_DIR)/sdc.log 2>&1
	! $(PYTHON) $(BTK_ROOT)/scripts/handoff_compare.py "bad sdc" nominal $(base_OUT)/check/mode_func_ss.txt \
	  $(BAD_DIR)/sdc.txt $(SDC_TOLERANCE) > $(BAD_DIR)/sdc_compare.log
	! grep -v "FAIL  bad sdc: smp_" $(BAD_DIR)/sdc_compare.log | grep "^FAIL"
	test "$$(grep -c '^FAIL' $(BAD_DIR)/sdc_compare.log)" -eq 196
	PORTS_CORNER=ss PORTS_DESIGN=$(BTK_ROOT)/tests/handoff/btk_top.v PORTS_TOP=btk_top PORTS_SPEF= \
	  PORTS_SDC=$(base_OUT)/btk_func_ss.sdc PORTS_DRIVERS=0 PORTS_LIBS="$(call corner_libs,ss) $(BAD_DIR)/btk_ss.lib" \
	  PORTS_OUT=$(BAD_DIR)/top.txt $(HANDOFF_STA) $(BTK_ROOT)/scripts/handoff_ports.tcl > $(BAD_DIR)/top.log 2>&1
	! $(PYTHON) $(BTK_ROOT)/scripts/handoff_compare.py "bad liberty" nominal $(base_OUT)/check/netlist_ideal_ss.txt \
	  $(BAD_DIR)/top.txt $(LIBERTY_TOLERANCE) $(LIBERTY_EXCLUDED) > $(BAD_DIR)/liberty_compare.log
	grep "^FAIL" $(BAD_DIR)/liberty_compare.log
	test "$$(grep -c '^FAIL' $(BAD_DIR)/liberty_compare.log)" -eq 3
	grep -q "^FAIL  bad liberty: smp_valid setup" $(BAD_DIR)/liberty_compare.log
	grep -q "^FAIL  bad liberty: cmd_valid setup: .* none in the view" $(BAD_DIR)/liberty_compare.log
	grep -q "^FAIL  bad liberty: cmd_valid hold: .* none in the view" $(BAD_DIR)/liberty_compare.log
	! LEF_VIEW=$(BAD_DIR)/btk.lef LEF_PINS=$(base_OUT)/check/pins.txt LEF_REVISION=base \
	  $(HANDOFF_OPENROAD) $(BTK_ROOT)/scripts/handoff_lef.tcl > $(BAD_DIR)/lef.log 2>&1
	grep "^FAIL" $(BAD_DIR)/lef.log
	test "$$(grep -c '^FAIL' $(BAD_DIR)/lef.log)" -eq 4
	grep -q "^FAIL  pin shapes: 1 pins differ from the database cmd_valid" $(BAD_DIR)/lef.log
	grep -q "^FAIL  pin edges: .* {cmd_valid on north}" $(BAD_DIR)/lef.log
	grep -q "^FAIL  met2 obstruction: none" $(BAD_DIR)/lef.log
	grep -q "^FAIL  met5 open: 1 boxes" $(BAD_DIR)/lef.log
	! $(PYTHON_EXE) $(BTK_ROOT)/scripts/handoff_gds.py $(BAD_DIR)/btk.gds $(base_OUT)/btk.lef > $(BAD_DIR)/gds.log 2>&1
	grep "^FAIL" $(BAD_DIR)/gds.log
	test "$$(grep -c '^FAIL' $(BAD_DIR)/gds.log)" -eq 3
	grep -q "^FAIL  labels: .* unlabelled \['smp_ready'\]" $(BAD_DIR)/gds.log
	grep -q "^FAIL  label positions: 1 outside their pin \['cmd_valid'\]" $(BAD_DIR)/gds.log
	grep -q "^FAIL  met5: .* 1 outside the supply pins" $(BAD_DIR)/gds.log
