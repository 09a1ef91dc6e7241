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
# Here every ANTENNA_ cell is
# set aside under another name while repair_antennas runs, the new diodes are
# then numbered above the highest base number, and the others get their names
# back: no existing cell changes its name.
proc repair_antennas_keeping_names {} {
  set block [ord::get_db_block]
  set kept {}
  set highest 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend kept $inst $number
      set highest [expr {max($highest, $number)}]
    }
  }
  foreach {inst number} $kept {
    $inst rename btk_kept_diode_$number
  }
  repair_antennas
  set new {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend new [list $number $inst]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $new] {
    [lindex $entry 1] rename btk_new_diode_[incr index]
  }
  for {set i 1} {$i <= $index} {incr i} {
    [$block findInst btk_new_diode_$i] rename ANTENNA_[expr {$highest + $i}]
  }
  foreach {inst number} $kept {
    $inst rename ANTENNA_$number
  }
  puts "Antenna repair: $index diodes, named ANTENNA_[expr {$highest + 1}] and up"
}

for {set round 0} {$round < 3 && [command_antennas]} {incr round} {
  repair_antennas_keeping_names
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
