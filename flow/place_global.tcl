# -----------------------------------------------------------------------------
# place_global.tcl: global placement of cells among the macro bands
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/2_floorplan.odb
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# Timing weights cost half an hour of repair inside the placer on this block,
# so by default they stay off and place_resize repairs the placed netlist.
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options -density $::env(PLACE_DENSITY)

# Supplies of any cell the placer added
global_connect

write_db $::env(STAGE_DIR)/3_1_place_gp.odb
