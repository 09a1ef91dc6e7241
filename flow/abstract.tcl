# -----------------------------------------------------------------------------
# abstract.tcl: hand-off LEF and one corner's timing view
# -----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)

# One corner a session: with several loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)
read_spef -corner $corner $out/btk_$corner.spef
set ::clock_tree_built 1

# The SDC's drivers and loads would count into every arc of the view, where
# the top adds its own. OpenSTA cannot remove a driving cell, and it keeps a
# port load in the parasitics that the model writer sets aside, so both are
# left out of the copy that is read.
set source [open $::env(HANDOFF_FUNC_SDC)]
set text [regsub -all -line {^(set_driving_cell|set_load) .*$} [read $source] ""]
close $source
set sdc [open $out/check/view_$corner.sdc w]
puts -nonewline $sdc $text
close $sdc
read_sdc $out/check/view_$corner.sdc

# Mean register arrival from an ideal edge at each clock pin, for the top's
# balancing
set insertion [open $out/check/insertion_$corner.txt w]
foreach clock {clk_trk clk_cfg} {
  puts $insertion [format "insertion %s %.4f" $clock [mean_clock_arrival $clock]]
}
close $insertion

write_timing_model -scene $corner -library_name btk_$corner $out/btk_$corner.lib

if {!$::env(HANDOFF_WRITE_LEF)} {
  exit
}

# =============================================================================
# Abstract
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins of the database, for the read-back of the LEF and the GDS
set pins [open $out/check/pins.txt w]
set die [$block getDieArea]
puts $pins [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pins [format "pin %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $pins

# Met5 holds only the supply straps, which are the block's supply pins. The top
# runs its own met5 straps across the block on the same pitch, so the abstract
# keeps met5 open and blocks met1 to met4 whole. The GDS read-back confirms
# that no other shape lies on met5.
write_abstract_lef -bloat_occupied_layers $out/check/btk_bloated.lef
set source [open $out/check/btk_bloated.lef]
set text [read $source]
close $source
set obstruction [regexp -inline {\n  OBS\n.*?\n  END\n} $text]
if {[llength $obstruction] != 1} {
  error "abstract has no single OBS section"
}
set kept [regsub {\n    LAYER met5 ;\n( +RECT [^\n]*\n)+} [lindex $obstruction 0] "\n"]
set lef [open $out/btk.lef w]
puts -nonewline $lef [string map [list [lindex $obstruction 0] $kept] $text]
close $lef
file delete $out/check/btk_bloated.lef
