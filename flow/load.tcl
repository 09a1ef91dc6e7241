# -----------------------------------------------------------------------------
# load.tcl: technology, cells and corners for every stage
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# =============================================================================
# Wire parasitics before routing
# =============================================================================

# The platform's estimate takes every signal wire on met1. On run F1's routed
# database it read wires of 20 fF and more at 0.67 to 0.82 of the sign-off
# extraction, and setup 1.4 ns better than sign-off. Signal wires are
# estimated at 0.22 fF/um (1.28 times met1), which brings the placement
# estimate within a few hundred ps of global routing on the critical paths.
proc set_wire_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -resistance 8.929e-4 -capacitance 2.2e-4
}
