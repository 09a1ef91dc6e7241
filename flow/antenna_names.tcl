# -----------------------------------------------------------------------------
# antenna_names.tcl: antenna repair that keeps every existing diode's name
# -----------------------------------------------------------------------------

# repair_antennas numbers its new diodes upwards from the first free ANTENNA_
# name and does not look again, so a gap in the numbering makes it create a
# taken name and crash (signal 11 in grt::RepairAntennas::insertDiode). The
# electrical stage leaves about a thousand gaps: each round takes out the
# diodes of the nets it routes again. Revision B's route stage met them
# first: renaming base diodes to close the gaps put its cell comparison over
# the cap (run C5's first Revision B, 619 renamed diodes), and renaming them
# only while repair_antennas ran left the detailed router without access
# points for them (DRT-1231). Each gap is now held by an unplaced,
# unconnected placeholder diode while repair_antennas runs, so that the new
# diodes take names above the highest, and the placeholders are destroyed
# after it: no existing cell changes its name.

proc repair_antennas_above_highest {args} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set highest 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      set highest [expr {max($highest, $number)}]
    }
  }
  set placeholders {}
  for {set number 1} {$number <= $highest} {incr number} {
    if {[$block findInst ANTENNA_$number] eq "NULL"} {
      lappend placeholders [odb::dbInst_create $block $master ANTENNA_$number]
    }
  }
  set failed [catch {stock_repair_antennas {*}$args} result options]
  foreach inst $placeholders {
    odb::dbInst_destroy $inst
  }
  puts "Antenna repair: [llength $placeholders] gaps held below ANTENNA_$highest"
  return -options $options $result
}

# Every later call of repair_antennas in the session goes through the
# procedure above
if {[info commands ::stock_repair_antennas] eq ""} {
  rename ::repair_antennas ::stock_repair_antennas
  proc ::repair_antennas {args} {
    return [repair_antennas_above_highest {*}$args]
  }
}
