# -----------------------------------------------------------------------------
# check_legal.tcl: legalized copy of the stitched placement for checks
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/3_2_scan_stitch.odb

# Global placement still overlaps macros and halos by its last few percent of
# overflow. A legalized copy lets CI judge the floorplan without the repair
# stage, and feeds nothing else.
detailed_placement
check_placement

write_db $::env(STAGE_DIR)/3_2_check.odb
