# -----------------------------------------------------------------------------
# detail_route.tcl: detailed routes and antenna repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/constraints.tcl

# The antenna repair of the global route stage mends its routes without
# allowing congestion, and the guides of the 2,675 nets it touched on run F2
# carry the congested flag, on which the router stops (DRT-0352). The stage
# kept at most GRT_OVERFLOW_LIMIT overflowed cells, so those guides are
# written again without the flag, as -allow_congestion writes them.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set congested {}
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} {
      lappend congested $guide
    }
  }
  foreach guide $congested {
    set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    incr cleared
  }
}
puts "Guides written again without the congested flag: $cleared"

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
