# -----------------------------------------------------------------------------
# post_route.tcl: electrical, timing and antenna repair on the routes
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/5_2_route.odb
source $::env(FLOW_DIR)/constraints.tcl

foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
set drc_report $reports/5_3_eco_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1]

set ::eco_stage 5_3_eco
set ::eco_label post_route
set ::eco_title Post-route
source $::env(FLOW_DIR)/route_eco.tcl

# =============================================================================
# Slow drivers and clock pins on branches
# =============================================================================

# A strong buffer right after the driver of each data net that repair_design
# leaves over the slew limit. On run F3's routed database it left the lane
# banks' address nets, a nor2_1 each into 500 um of wire and up to 44 diodes
# (8.3 ns at the slow corner), as they were, though the global routes'
# parasitics showed the driver at 6.2 ns. Clock nets are the tree's own.
proc buffer_slow_drivers {} {
  set file $::env(STAGE_DIR)/reports/post_route_slow_drivers.rpt
  file delete -force $file
  report_check_types -max_slew -violators -scenes slow > $file
  set drivers {}
  set seen [dict create]
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} [read_report $file]] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $net] != 1} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isSpecial] || [dict exists $seen [$db_net getName]]} continue
    dict set seen [$db_net getName] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [is_clock_cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]]} continue
    lappend drivers $driver
  }
  set index 0
  foreach driver $drivers {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects $driver] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name slow_driver_buffer_$index -net_name slow_driver_net_$index
    incr index
  }
  puts "Slow drivers: $index nets left over the slew limit by repair_design buffered after the driver"
}

# Register clock pins hung on a branch of the tree (a net that also drives
# two or more of the tree's buffers) and over the clock-pin slew limit go to
# the nearest leaf below that branch, within a cluster's diameter. The tree
# builder left u_lane3/stored_sum[7] on a level-2 branch of the north strip
# beside six leaf buffers, where run F5 read 270 ps of clock slew at the slow
# corner and sign-off 172.94 ps at tt_025C_1v80 (limit 150 ps); it was also
# the earliest register of the tree. Delay cells of the balancing are not
# tree buffers: the port registers hang on them by design. Returns the
# moves, each a clock pin and its leaf net.
proc branch_registers {} {
  set moves {}
  set limit $::env(CLOCK_PIN_SLEW_LIMIT)
  set reach [expr {$::env(CTS_CLUSTER_DIAMETER) * 1000}]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clkbuf_(4|8|16)$} $master] && ![string match clock_delay_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_cell $inst] && ![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {[llength $buffers] < 2 || [llength $registers] == 0} continue
    foreach iterm $registers {
      set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"]
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} continue
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 0
      foreach buffer $buffers {
        set output [$buffer getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [$output getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$output getNet]
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance > $reach} {
        puts [format "Branch register %s on %s at %.3f ns: no leaf within reach" \
          [get_full_name $pin] [$net getName] $slew]
        continue
      }
      puts [format "Branch register %s at %.3f ns goes from %s to leaf %s (%.1f um)" \
        [get_full_name $pin] $slew [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
      lappend moves $iterm $best
    }
  }
  return $moves
}

# Moves the clock pins and returns the nets changed
proc move_branch_registers {moves} {
  set changed {}
  foreach {iterm net} $moves {
    lappend changed [[$iterm getNet] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
  }
  puts "Branch registers moved to a leaf: [expr {[llength $moves] / 2}]"
  return [lsort -unique $changed]
}

# =============================================================================
# Routed database as read
# =============================================================================

# Extraction drops the router's patches (the min-area fills of short wires),
# so the database is written before each extraction. Run F2 lost 1,148 of
# them on met3 when it was written after.
write_db $::env(STAGE_DIR)/5_3_eco.odb
extract_corners $::env(STAGE_DIR)/5_3_eco.odb
set figures [report_figures routed]
set first_figures $figures

# =============================================================================
# Repair rounds
# =============================================================================

# A round repairs on the extracted parasitics, legalizes only the new and
# resized cells, takes the wires off the nets whose pins changed or moved,
# routes those nets again on their mended guides, repeats antenna repair and
# extracts. A second round runs only while violations remain and the first
# reduced them.
#
# A net that a repair changes loses its extracted parasitics and is timed
# without wire until the next extraction (EST-0027). On run F1's database
# setup repair under that condition took setup from -0.168 to -1.531 ns, so
# setup is repaired here only where it fails, and first, while every net
# still has its extraction. On the same run the router, given every signal
# net again, took 100 minutes; here it gets only the changed nets.
# Rounds and margins, each overridable from the environment. The slew and
# capacitance margins apply to the global routes' parasitics, as in stage
# 5_1_grt; the hold margin to the extraction, which matched sign-off's within
# 0.4% on run F1.
foreach {name value} {POST_ROUTE_ROUNDS 1 POST_ROUTE_SLEW_MARGIN 20 POST_ROUTE_CAP_MARGIN 20
                      POST_ROUTE_HOLD_SLACK_MARGIN 0.05} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set rounds $::env(POST_ROUTE_ROUNDS)
set sram_paths [dict create]
set previous [violator_count $figures]
for {set round 1} {$round <= $rounds && $previous > 0} {incr round} {
  set placed [placement_state]
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }
  # The global routes kept in the database are taken up first, so that the
  # incremental router starts from them
  estimate_parasitics -global_routing
  read_extraction
  global_route -start_incremental
  # insert_buffer legalizes each new cell, which stops with a floating point
  # exception until a legalization has run in the session; the placement is
  # legal, so this one moves nothing
  detailed_placement

  # Clock pins on branches of the tree, judged on the extraction
  set branch_moves [branch_registers]

  # SRAM read data
  # An SRAM output drives 27.56 fF at most, and its capture flop often sits
  # over 100 um away, so a buffer goes at each pin that is over the limit.
  # Pins within the limit stay unbuffered.
  set sram_outputs {}
  foreach corner {slow fast} {
    set text [read_report $reports/post_route_[dict get $figures label]_${corner}_max_capacitance.rpt]
    foreach {match pin} [regexp -all -inline -line {^(\S+/u_sram/dout[01]\[\d+\])\s.*VIOLATED} $text] {
      if {$pin ni $sram_outputs} {
        lappend sram_outputs $pin
      }
    }
  }
  foreach pin $sram_outputs {
    dict set sram_paths $pin [path_slack $pin]
    buffer_at_macro_pin $pin sram_output [list -net [get_nets -of_objects [get_pins $pin]]]
  }
  puts "Round $round: [llength $sram_outputs] SRAM outputs buffered at the pin"

  # Setup only where it fails, on the extraction. Then slew and capacitance,
  # aiming under the limits: the resizer judges them on its own estimate
  # only, and with the extraction alone it takes every wire as empty
  # (EST-0027). On run F3's routed database it then found 136 nets and left
  # the lane 0 bank's address net (a nor2_1 into 500 um of wire and 44
  # diodes, 8.2 ns) as it was, so it works on estimated wires. Those are the
  # placement estimate's (0.22 fF/um, flow/load.tcl), not the stored global
  # routes: after the antenna repairs of detailed routing, run F5 had 11,256
  # pins outside their net's guides, and the resizer stopped on the first
  # net that it could not build from its global route (RSZ-0074).
  # Then hold, on the extraction again.
  if {[dict get $figures setup_endpoints] > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  }
  # A pin moved to another net outside the resizer leaves parasitics marked
  # invalid, and the next resizer command stops on EST-0104 unless they are
  # estimated again after the move
  set rewired_nets [move_branch_registers $branch_moves]
  estimate_parasitics -placement
  repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(POST_ROUTE_CAP_MARGIN) -verbose
  buffer_slow_drivers
  read_extraction
  repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_SLACK_MARGIN) -verbose

  legalize_changed $placed
  lassign [changed_since $placed $nets_before $rewired_nets] changed_cells changed_nets
  set rerouted [reroute_nets $changed_nets $reports/congestion_post_route_$round.rpt]
  puts "Round $round: [llength $changed_cells] cells new, resized or moved; $rerouted nets to route again"

  # Detailed routes of those nets and antenna repair, each antenna round
  # followed by the router
  route_and_repair_antennas $route_options $drc_report $::env(STAGE_DIR)/5_3_eco_failed.odb $round

  write_db $::env(STAGE_DIR)/5_3_eco.odb
  extract_corners $::env(STAGE_DIR)/5_3_eco.odb
  set figures [report_figures round$round]
  set count [violator_count $figures]
  if {$count >= $previous} break
  set previous $count
}

# =============================================================================
# Results
# =============================================================================

dict for {pin before} $sram_paths {
  puts [format "SRAM output %-34s setup slack %s ns before, %s ns after" $pin $before [path_slack $pin]]
}
puts "Post-route: [expr {[dict get $figures cells] - [dict get $first_figures cells]}] cells added,\
  [expr {[dict get $figures diodes] - [dict get $first_figures diodes]}] of them diodes"
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
