# -----------------------------------------------------------------------------
# finish.tcl: fill, final database, netlist and parasitics
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/5_2_route.odb
source $::env(FLOW_DIR)/constraints.tcl

# Decap first, then plain fill, in every free site
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Metal density fill by the platform's rules
density_fill -rules $::env(FILL_CONFIG)

write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
# Netlist without taps, decap and fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $::env(STAGE_DIR)/6_final.v -remove_cells $physical_only
write_sdc -no_timestamp $::env(STAGE_DIR)/6_final.sdc

# Parasitics and final timing at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/6_final.spef
read_spef $::env(STAGE_DIR)/6_final.spef
report_clock_skew
report_stage
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
