# -----------------------------------------------------------------------------
# constraints.tcl: timing set-up of every stage after the tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the built tree gives, so the SDC is read with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc

# The scan enable and test mode are freed, so that one repair sees the shift
# paths as well as the functional ones. Sign-off holds the two modes apart by
# case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A tie cell that abuts some cells breaks the kit's npc.2 rule, so it keeps a
# site free on both sides in every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_stage {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_design_area
}
