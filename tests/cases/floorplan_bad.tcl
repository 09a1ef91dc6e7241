# -----------------------------------------------------------------------------
# floorplan_bad.tcl: placed database broken for the floorplan check
# -----------------------------------------------------------------------------

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Calibration table mirrored
set table [$block findInst u_cal/u_sram]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setOrient MX
$table setLocation $x $y
$table setPlacementStatus FIRM

# A command pin moved to the north edge
set die [$block getDieArea]
set x [expr {([$die xMax] / 2 + 100000) / 1000.0 + 0.23}]
place_pin -pin_name cmd_valid -layer met2 -location [list $x [expr {[$die yMax] / 1000.0 - 0.5}]] -pin_size {0.28 1.0}

# Chain 0 cut after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
set second [lindex [lmap iterm [[[$first findITerm Q] getNet] getITerms] {
  expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : [continue]}
}] 0]
[$second findITerm SCD] disconnect
[$second findITerm SCD] connect [[$second findITerm D] getNet]

write_db $::env(BAD_DB)
