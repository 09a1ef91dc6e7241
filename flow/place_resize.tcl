# -----------------------------------------------------------------------------
# place_resize.tcl: port buffers and electrical repair after placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/3_2_scan_stitch.odb
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# Case analysis holds the test pins constant in both modes, and repair passes
# over constant nets. They are freed here so that the scan enable, which
# reaches every flop, gets its buffer tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports passes over inputs under case analysis, so the test pins get
# their buffers by hand.
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name \
    -buffer_name "input_$name" -net_name "${name}_buffered"
}

repair_design
estimate_parasitics -placement

# Supplies of the new buffers
global_connect

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $::env(STAGE_DIR)/3_3_place_resize.odb
