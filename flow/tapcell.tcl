# -----------------------------------------------------------------------------
# tapcell.tcl: well taps on every row
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/2_2_scan.odb

# Rows shorter than a tap pitch carry no tap, so cut_rows already dropped them.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME)

write_db $::env(STAGE_DIR)/2_3_tap.odb
