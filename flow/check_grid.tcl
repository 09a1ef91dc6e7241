# -----------------------------------------------------------------------------
# check_grid.tcl: macro legality and power grid for CI
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set failures 0
proc fail {message} {
  puts "Check failed: $message"
  incr ::failures
}

read_db $::env(STAGE_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# Only macros and taps have places yet. The other cells are dropped from
# this session's copy, so that the legality check sees macros and taps alone.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is not placed"
  }
}

# Supply pins of macros and taps on their nets, and every net's shapes joined
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  fail "supply pins not connected: [lrange $open_supplies 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}
puts "Check floorplan database: $failures failures"
if {$failures > 0} {
  error "floorplan database checks failed"
}
