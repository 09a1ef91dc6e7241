# -----------------------------------------------------------------------------
# pdn.tcl: rails, straps and SRAM ring connections
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/2_3_tap.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# met5 straps run east to west on the chip's pitch and offset, counted from the
# die's origin, and reach the die edges as the block's supply pins. Signals
# stay below met5.
set met5_pitch  27.2
set met5_offset 13.6
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_offset [expr {fmod($met5_offset - $core_bottom + 10 * $met5_pitch, $met5_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $met5_pitch -offset $core_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# =============================================================================
# SRAM rings
# =============================================================================

# The SRAMs obstruct met1 to met3 and all of met4 but their ring sides, so
# their rings are joined from the met5 straps that cross them.
define_pdn_grid -name sram -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(STAGE_DIR)/2_4_pdn.odb
