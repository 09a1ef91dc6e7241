# -----------------------------------------------------------------------------
# revb_route.tcl: detailed routes of the ECO nets, antenna repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(REVB_DIR)/revb_1_pins.odb
source $::env(ECO_DIR)/revb_setup.tcl

# Nets that keep their wires are only checked, so the router works on the ECO
# nets and their neighbours.
set route_options [list -output_drc $::env(REVB_DIR)/reports/revb_route_drc.rpt \
  -droute_end_iter 64 -or_seed 42 -verbose 1]
detailed_route {*}$route_options

# Antenna repair while a command net has a violation, each round followed by
# the router. repair_antennas treats every net with a violation, the base
# revision's too.
proc command_antennas {} {
  set violations 0
  foreach net [command_nets] {
    incr violations [check_antennas -net [$net getName]]
  }
  return $violations
}

# repair_antennas numbers its new diodes upwards from the first free ANTENNA_
# name and does not look again, so a gap in the numbering (the base's
# electrical stage leaves about a thousand, and this ECO removes the diodes of
# the command chains) makes it create a taken name and crash. Run C5's first
# Revision B closed the gaps by renaming base diodes: 619 of the 632 diodes
# that the comparison with the base counted as removed stood, under a new
# name, where an added one stands, and the cap was exceeded (1,440 cells).
# Renaming them only while repair_antennas ran left the detailed router
# without access points for them (DRT-1231). Each gap is now held by an
# unplaced, unconnected placeholder while repair_antennas runs, so its
# diodes take names above the highest, and the placeholders are then
# destroyed: no existing cell changes its name.
proc repair_antennas_above_base {} {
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
  repair_antennas
  foreach inst $placeholders {
    odb::dbInst_destroy $inst
  }
  puts "Antenna repair: [llength $placeholders] gaps held below ANTENNA_$highest"
}

for {set round 0} {$round < 3 && [command_antennas]} {incr round} {
  repair_antennas_above_base
  global_connect
  detailed_route {*}$route_options
}
puts "Antenna violations on command nets: [command_antennas]"
check_antennas -report_file $::env(REVB_DIR)/reports/revb_antennas.log

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

write_db $::env(REVB_DIR)/revb_2_route.odb
