# -----------------------------------------------------------------------------
# check_revb_sdc.tcl: one mode's constraints as OpenSTA reads them
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(SDC_DB)
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
