# -----------------------------------------------------------------------------
# abstract.tcl: hand-off LEF and one corner's timing view
# -----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set out    $::env(HANDOFF_DIR)

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The drivers of the SDC would count into every arc of the view, where the top
# adds its own.
set_drive 0 [all_inputs]
read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef

# The block's pins, obstructions over met1 to met4 and its met5 supply straps
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/btk.lef
}

write_timing_model -scene $corner -library_name btk_$corner $out/btk_$corner.lib
