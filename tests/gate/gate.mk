# -----------------------------------------------------------------------------
# gate.mk: scan shift and reset runs on a gate netlist
# -----------------------------------------------------------------------------

GATE_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BTK_ROOT   ?= $(abspath $(GATE_DIR)/../..)
PYTHON     ?= python3
NETLIST    ?= $(BUILD_DIR)/btk/6_final.v
GATE_BUILD ?= $(BUILD_DIR)/gate

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad

# =============================================================================
# Scan shift
# =============================================================================

scan-shift:
	$(PYTHON) $(BTK_ROOT)/scripts/scan_shift.py $(NETLIST) --build $(GATE_BUILD)

# The check must fail on a netlist broken by tests/cases/gate_bad.py, at
# exactly the faults put in: chain 0 cut after its fifth flop, which also
# leaves flops off every chain, a flop of chain 5 held in capture, and the
# clock gate behind most of chain 6 without its test enable. Chain 7 on
# clk_cfg stays whole.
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
