# -----------------------------------------------------------------------------
# handoff_extract.tcl: parasitics of one corner for the hand-off
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(HANDOFF_ODB)

# The kit's OpenRCX rules, max at ss, nominal at tt and min at ff
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
