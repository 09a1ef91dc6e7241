# -----------------------------------------------------------------------------
# cts.tcl: clock trees, then setup and hold repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/3_place.odb
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Trees
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST)
global_connect

# Constraints on the built tree, and its branches matched
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
detailed_placement
global_connect

estimate_parasitics -placement
puts "Tree before repair"
report_stage

# Setup and hold
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "Tree after repair"
report_stage
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_DIR)/4_cts.odb
