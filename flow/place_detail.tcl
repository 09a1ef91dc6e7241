# -----------------------------------------------------------------------------
# place_detail.tcl: legal placement and timing at the slow corner
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/3_3_place_resize.odb
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A tie cell that abuts some cells breaks the kit's npc.2 rule, so it keeps a
# site free on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3

write_db $::env(STAGE_DIR)/3_4_place_dp.odb
