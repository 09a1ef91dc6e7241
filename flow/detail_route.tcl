# -----------------------------------------------------------------------------
# detail_route.tcl: detailed routes and antenna repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/constraints.tcl

set route_options [list -output_drc $::env(STAGE_DIR)/reports/5_route_drc.rpt \
  -droute_end_iter 64 -or_seed 42 -verbose 1]
detailed_route {*}$route_options

# Antenna repair, each round followed by the router
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(STAGE_DIR)/reports/drt_antennas.log

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

write_db $::env(STAGE_DIR)/5_2_route.odb
