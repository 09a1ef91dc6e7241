# -----------------------------------------------------------------------------
# gate.mk: scan shift, reset and SRAM select runs
# -----------------------------------------------------------------------------

GATE_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BTK_ROOT   ?= $(abspath $(GATE_DIR)/../..)
PYTHON     ?= python3
NETLIST    ?= $(BUILD_DIR)/btk/6_final.v
GATE_BUILD ?= $(BUILD_DIR)/gate

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad select-check select-check-bad

# =============================================================================
# Scan shift
# =============================================================================

scan-shift:
	$(PYTHON) $(BTK_ROOT)/scripts/scan_shift.py $(NETLIST) --build $(GATE_BUILD)

# The check must fail on a netlist broken by tests/cases/gate_bad.py, at
# exactly the faults put in: chain 0 cut after its fifth flop, which also
# leaves flops off every chain, a flop of chain 5 held in capture, and the
# clock gate behind most of chain 6 without its test enable. Chain 7 on
# clk_cfg stays whole. A second netlist, from tests/cases/gate_select_bad.py,
# selects two SRAM ports through the shift, and only those two fail.
scan-shift-bad:
	@mkdir -p $(GATE_BUILD)
	$(PYTHON) $(BTK_ROOT)/tests/cases/gate_bad.py scan $(NETLIST) $(GATE_BUILD)/bad_scan.v
	! $(PYTHON) $(BTK_ROOT)/scripts/scan_shift.py $(GATE_BUILD)/bad_scan.v --build $(GATE_BUILD) \
	  > $(GATE_BUILD)/scan_shift_bad.log 2>&1
	grep "^FAIL" $(GATE_BUILD)/scan_shift_bad.log
	grep -q "^FAIL  chain 0: ends after 5 flops" $(GATE_BUILD)/scan_shift_bad.log
	grep -q "^FAIL  flops on no chain" $(GATE_BUILD)/scan_shift_bad.log
	grep -q "^FAIL  chain 5: " $(GATE_BUILD)/scan_shift_bad.log
	grep -q "^FAIL  chain 6: " $(GATE_BUILD)/scan_shift_bad.log
	grep -q "^PASS  chain 7: " $(GATE_BUILD)/scan_shift_bad.log
	$(PYTHON) $(BTK_ROOT)/tests/cases/gate_select_bad.py $(NETLIST) $(GATE_BUILD)/bad_select.v
	! $(PYTHON) $(BTK_ROOT)/scripts/scan_shift.py $(GATE_BUILD)/bad_select.v --build $(GATE_BUILD) \
	  > $(GATE_BUILD)/scan_shift_bad_select.log 2>&1
	grep "^FAIL" $(GATE_BUILD)/scan_shift_bad_select.log
	test "$$(grep -c '^FAIL' $(GATE_BUILD)/scan_shift_bad_select.log)" -eq 2
	grep -q "^FAIL  u_cal/u_sram selects in shift: csb1 0 at " $(GATE_BUILD)/scan_shift_bad_select.log
	grep -q "^FAIL  u_lane1/u_bank/u_sram selects in shift: csb0 " $(GATE_BUILD)/scan_shift_bad_select.log

# =============================================================================
# Reset
# =============================================================================

reset-sim:
	$(PYTHON) $(BTK_ROOT)/scripts/reset_sim.py $(NETLIST) --build $(GATE_BUILD)

# The check must fail on two netlists broken by tests/cases/gate_bad.py, at
# exactly the outputs behind each fault. A floating clk_trk reset synchronizer
# leaves every clk_trk output unknown and cfg_ack known. A cfg_ack flop without
# reset leaves only cfg_ack unknown.
reset-sim-bad:
	@mkdir -p $(GATE_BUILD)
	$(PYTHON) $(BTK_ROOT)/tests/cases/gate_bad.py reset-sync $(NETLIST) $(GATE_BUILD)/bad_reset_sync.v
	! $(PYTHON) $(BTK_ROOT)/scripts/reset_sim.py $(GATE_BUILD)/bad_reset_sync.v --build $(GATE_BUILD) \
	  > $(GATE_BUILD)/reset_sim_bad_sync.log 2>&1
	grep "^FAIL" $(GATE_BUILD)/reset_sim_bad_sync.log
	test "$$(grep -c '^FAIL' $(GATE_BUILD)/reset_sim_bad_sync.log)" -eq 3
	grep -q "^FAIL  smp_ready: " $(GATE_BUILD)/reset_sim_bad_sync.log
	grep -q "^FAIL  cmd_valid: " $(GATE_BUILD)/reset_sim_bad_sync.log
	grep -q "^FAIL  cmd_boundary: " $(GATE_BUILD)/reset_sim_bad_sync.log
	$(PYTHON) $(BTK_ROOT)/tests/cases/gate_bad.py reset-flop $(NETLIST) $(GATE_BUILD)/bad_reset_flop.v
	! $(PYTHON) $(BTK_ROOT)/scripts/reset_sim.py $(GATE_BUILD)/bad_reset_flop.v --build $(GATE_BUILD) \
	  > $(GATE_BUILD)/reset_sim_bad_flop.log 2>&1
	grep "^FAIL" $(GATE_BUILD)/reset_sim_bad_flop.log
	test "$$(grep -c '^FAIL' $(GATE_BUILD)/reset_sim_bad_flop.log)" -eq 1
	grep -q "^FAIL  cfg_ack: " $(GATE_BUILD)/reset_sim_bad_flop.log

# =============================================================================
# SRAM selects in shift, RTL
# =============================================================================

SELECT_BUILD ?= $(BUILD_DIR)/select
SELECT_RUN   := +test=reset_both +period_ns=12
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_NAMES   := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
BENCH_FILES   = $(shell cd $(BTK_ROOT) && $(PYTHON) -c 'import json; design = json.load(open("design.json")); \
                  print(" ".join(design["files"] + design["bench"]["files"]))')

# $(call select_run,FOLDER,EXTRA FILES): the testbench's scan burst run with
# the select checker bound into btk. The kit's SRAM models print every access,
# so the run takes copies with VERBOSE off.
define select_run
	@mkdir -p $(1)
	for name in $(SRAM_NAMES); do \
	  sed 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' $(SRAM_VERILOG)/$$name.v > $(1)/$$name.v && \
	  grep -q 'parameter VERBOSE = 0 ' $(1)/$$name.v || exit 1; \
	done
	cd $(BTK_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -j $(THREADS) --top-module btk_tb --Mdir $(1)/obj -o bench \
	  $(addprefix $(1)/,$(addsuffix .v,$(SRAM_NAMES))) $(BENCH_FILES) tb/btk_tb_cells.sv tb/btk_tb_select.sv $(2) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	cd $(BTK_ROOT) && timeout 300 $(1)/obj/bench $(SELECT_RUN) > $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }
	grep "^SELECT\|^BENCH\|^scan burst" $(1)/run.log
endef

select-check:
	$(call select_run,$(SELECT_BUILD)/good,)
	! grep -q "^SELECT FAIL\|^BENCH FAIL" $(SELECT_BUILD)/good/run.log
	grep -q "^SELECT PASS" $(SELECT_BUILD)/good/run.log
	grep -q "^BENCH PASS" $(SELECT_BUILD)/good/run.log

# tests/cases/select_bad.sv forces two selects low and one state bank port 1
# clock to toggle, and the check must name exactly those three pins. The
# calibration table also writes through the burst, so a read-back fails.
select-check-bad:
	$(call select_run,$(SELECT_BUILD)/bad,$(BTK_ROOT)/tests/cases/select_bad.sv)
	grep -q "^BENCH FAIL: .* host: read 1[0-9a-f][0-9a-f]: expected" $(SELECT_BUILD)/bad/run.log
	test "$$(grep -c '^SELECT FAIL: u_' $(SELECT_BUILD)/bad/run.log)" -eq 3
	grep -q "^SELECT FAIL: u_cal/u_sram/csb0 low" $(SELECT_BUILD)/bad/run.log
	grep -q "^SELECT FAIL: u_engine1/u_bank/u_sram/csb0 low" $(SELECT_BUILD)/bad/run.log
	grep -q "^SELECT FAIL: u_engine0/u_bank/u_sram/clk1 rose" $(SELECT_BUILD)/bad/run.log
	! grep -q "^SELECT PASS" $(SELECT_BUILD)/bad/run.log
