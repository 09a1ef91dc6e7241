# -----------------------------------------------------------------------------
# place_global.tcl: timing and routability driven global placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/2_floorplan.odb
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Supplies of the new buffers
global_connect

write_db $::env(STAGE_DIR)/3_1_place_gp.odb
