# -----------------------------------------------------------------------------
# revb_func_bad.sdc: Revision B constraints with two wrong budgets
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_trk -period 12.0 [get_ports clk_trk]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins held inactive, so scan muxes pass functional data and the reset
# synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so their delays carry 10% both ways at
# every corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {clk_trk clk_cfg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Slew limit
# The kit's SRAM view limits address and mask slew to 0.04 ns, which no cell
# meets at the slow corner, and the flow's copy of the view drops it. OpenSTA
# sets limits only on a whole design, so every pin is held to the 0.5 ns that
# the view gives its other inputs.
set_max_transition 0.5 [current_design]

# =============================================================================
# clk_trk interfaces
# =============================================================================

source /opt/signoff/sdc.tcl
set trk_outside [at_mean_arrival clk_trk]

# Sample bus
set sample_inputs [get_ports {smp_valid smp_first smp_elem_i* smp_elem_q* smp_ref_i* smp_ref_q*}]
set_input_delay  {*}$trk_outside -max 5.4 $sample_inputs
set_input_delay  {*}$trk_outside -min 0.0 $sample_inputs
set_input_delay  {*}$trk_outside -max 4.2 [get_ports smp_first]
set_output_delay {*}$trk_outside -max 6.6 [get_ports smp_ready]
set_output_delay {*}$trk_outside -min 0.0 [get_ports smp_ready]

# Phase commands, on the middle third of the south edge
set_output_delay {*}$trk_outside -max 6.0 [get_ports cmd_*]
set_output_delay {*}$trk_outside -min 0.0 [get_ports cmd_*]

# =============================================================================
# clk_cfg interfaces
# =============================================================================

set cfg_outside [at_mean_arrival clk_cfg]

# Register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay  {*}$cfg_outside -max 16.0 $register_inputs
set_input_delay  {*}$cfg_outside -min 0.0  $register_inputs
set_output_delay {*}$cfg_outside -max 16.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0  $register_outputs

# =============================================================================
# Crossings and asynchronous pins
# =============================================================================

# Register port requests enter clk_trk as a level through a two-flop
# synchronizer, and the request fields wait in a holding register that stays
# stable until the answer. Those fields must arrive within one clk_trk period,
# and hold has no meaning across the crossing.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_trk]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_trk]

# Answers return the same way: the acknowledge level is synchronized in
# clk_cfg and the read data waits in a holding register. The same one period
# bound keeps the data well ahead of the synchronized level.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_trk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_trk] -to [get_clocks clk_cfg]

# Resets are asynchronous pins, each sampled only by the first stage of its own
# two-flop synchronizer, behind which the domain is reset synchronously. The
# pin to first stage wire is bounded to one clk_trk period, without hold.
set reset_pins [get_ports {rst_trk_n rst_cfg_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# =============================================================================
# Scan ports
# =============================================================================

# The scan pins carry no function while scan_en = 0, and case analysis leaves
# scan_in without a path. Chains 0 to 6 shift on clk_trk and chain 7 on clk_cfg,
# so each port keeps the base revision's budget of its clock's functional pins.
set trk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set trk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$trk_outside -max 4.2 $trk_scan_in
set_input_delay  {*}$trk_outside -min 0.0 $trk_scan_in
set_output_delay {*}$trk_outside -max 4.8 $trk_scan_out
set_output_delay {*}$trk_outside -min 0.0 $trk_scan_out
set_input_delay  {*}$cfg_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0  [get_ports {scan_out[7]}]
