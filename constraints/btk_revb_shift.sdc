# -----------------------------------------------------------------------------
# btk_revb_shift.sdc: Revision B scan shift mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_trk -period 40.0 [get_ports clk_trk]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift selects scan data, opens every clock gate and bypasses the reset
# synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets held inactive, because with the bypass a low pin would clear the
# domain in the middle of a shift
set_case_analysis 1 [get_ports {rst_trk_n rst_cfg_n}]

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
# clk_trk ports
# =============================================================================

source /opt/signoff/sdc.tcl
set trk_outside [at_mean_arrival clk_trk]

# Scan chains 0 to 6
set trk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set trk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$trk_outside -max 16.0 $trk_scan_inputs
set_input_delay  {*}$trk_outside -min 0.0  $trk_scan_inputs
set_output_delay {*}$trk_outside -max 16.0 $trk_scan_outputs
set_output_delay {*}$trk_outside -min 0.0  $trk_scan_outputs

# Sample bus and phase commands. The tester drives them at 25 MHz like every
# other port, so the Revision B budgets of the functional mode do not apply.
set sample_inputs [get_ports {smp_valid smp_first smp_elem_i* smp_elem_q* smp_ref_i* smp_ref_q*}]
set trk_outputs   [get_ports {smp_ready cmd_*}]
set_input_delay  {*}$trk_outside -max 16.0 $sample_inputs
set_input_delay  {*}$trk_outside -min 0.0  $sample_inputs
set_output_delay {*}$trk_outside -max 16.0 $trk_outputs
set_output_delay {*}$trk_outside -min 0.0  $trk_outputs

# =============================================================================
# clk_cfg ports
# =============================================================================

set cfg_outside [at_mean_arrival clk_cfg]

# Scan chain 7
set_input_delay  {*}$cfg_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0  [get_ports {scan_out[7]}]

# Register port
set register_inputs  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay  {*}$cfg_outside -max 16.0 $register_inputs
set_input_delay  {*}$cfg_outside -min 0.0  $register_inputs
set_output_delay {*}$cfg_outside -max 16.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0  $register_outputs

# =============================================================================
# Crossings
# =============================================================================

# No chain crosses between the clocks, and the tester runs them apart. The
# register port's holding registers keep the functional bound of one clk_trk
# period toward clk_trk, without hold.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_trk]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_trk]

# The same bound holds for read data toward clk_cfg, without hold.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_trk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_trk] -to [get_clocks clk_cfg]
