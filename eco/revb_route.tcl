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

# repair_antennas keeps every existing diode's name (flow/antenna_names.tcl):
# the base's electrical stage leaves gaps in the numbering, and this ECO
# removes the diodes of the command chains
source $::env(FLOW_DIR)/antenna_names.tcl

for {set round 0} {$round < 3 && [command_antennas]} {incr round} {
  repair_antennas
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
