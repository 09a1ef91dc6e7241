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

# =============================================================================
# Parasitics and figures
# =============================================================================

# The kit's extraction rules, at maximum RC for the slow corner and minimum RC
# for the fast one, as sign-off extracts. With the platform's single rule set
# run F1 read +0.400 ns of setup slack where sign-off read -0.171 ns.
define_process_corner -ext_model_index 0 X
set rcx_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc extract_corners {} {
  foreach corner {slow fast} {
    set spef $::env(STAGE_DIR)/5_3_eco_$corner.spef
    extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc read_report {file} {
  if {![file exists $file]} {
    error "report $file was not written"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Violator counts, slack and antenna nets, logged and kept in the summary
proc report_figures {label} {
  set reports $::env(STAGE_DIR)/reports
  set figures [dict create label $label]
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      set file $reports/post_route_${label}_${corner}_$check.rpt
      file delete -force $file
      report_check_types -$check -violators -scenes $corner > $file
      dict set figures ${check}_$corner [regexp -all {VIOLATED} [read_report $file]]
    }
  }

  set file $reports/post_route_${label}_slack.rpt
  file delete -force $file
  report_worst_slack -max -digits 3 > $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  set text [read_report $file]
  foreach {key pattern} {setup_wns {worst slack max (\S+)} setup_tns {tns max (\S+)}
                         hold_wns {worst slack min (\S+)} hold_tns {tns min (\S+)}} {
    if {![regexp $pattern $text -> value]} {
      error "no $key in $file"
    }
    dict set figures $key $value
  }
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures hold_endpoints [sta::endpoint_violation_count min]

  set file $reports/post_route_${label}_antennas.rpt
  file delete -force $file
  dict set figures antenna_nets [check_antennas -report_file $file]
  dict set figures antenna_report $file

  set diodes 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      incr diodes
    }
  }
  dict set figures cells $cells
  dict set figures diodes $diodes

  set line [format "Post-route %-8s slew %5d slow %4d fast, capacitance %3d slow %3d fast,\
    setup %s ns (TNS %s, %d endpoints), hold %s ns (TNS %s, %d endpoints), antenna nets %d,\
    cells %d (diodes %d)" $label \
    [dict get $figures max_slew_slow] [dict get $figures max_slew_fast] \
    [dict get $figures max_capacitance_slow] [dict get $figures max_capacitance_fast] \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_endpoints] \
    [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_endpoints] \
    [dict get $figures antenna_nets] $cells $diodes]
  puts $line
  set channel [open $reports/post_route.txt a]
  puts $channel $line
  close $channel
  return $figures
}

proc violator_count {figures} {
  set count 0
  foreach key {max_slew_slow max_slew_fast max_capacitance_slow max_capacitance_fast
               setup_endpoints hold_endpoints antenna_nets} {
    incr count [dict get $figures $key]
  }
  return $count
}

# =============================================================================
# Placement snapshot and pin buffers
# =============================================================================

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc path_slack {pin} {
  set path [find_timing_paths -through [get_pins $pin] -path_delay max]
  if {$path eq ""} {
    error "no timing path through $pin"
  }
  return [format %.3f [get_property $path slack]]
}

# Buffer beside a macro pin, a few microns outside the nearest macro edge
proc buffer_at_macro_pin {pin_name name options} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set offset 5000
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set x [expr {[$box xMin] - $offset}] }
    1 { set x [expr {[$box xMax] + $offset}] }
    2 { set y [expr {[$box yMin] - $offset}] }
    3 { set y [expr {[$box yMax] + $offset}] }
  }

  # insert_buffer crashes in this OpenROAD build when no names are given
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -location $location \
    -buffer_name ${name}_buffer -net_name ${name}_net {*}$options
}

# =============================================================================
# Routed database as read
# =============================================================================

# Extraction drops the router's patches (the min-area fills of short wires),
# so the database is written before each extraction. Run F2 lost 1,148 of
# them on met3 when it was written after.
write_db $::env(STAGE_DIR)/5_3_eco.odb
extract_corners
set figures [report_figures routed]
set first_figures $figures

# =============================================================================
# Repair rounds
# =============================================================================

# A round repairs, legalizes the new and resized cells, routes the design
# again and repeats antenna repair. A second round runs only while violations
# remain and the first reduced them. By default no round runs and the stage
# only extracts and reports: on run F1's database one round took 100
# minutes, because the router had to route every signal net again
# (incremental routing stopped on DRT-1010), and setup fell from -0.168 to
# -1.531 ns, because nets that the repair changes lose their extracted
# parasitics and are timed without wire (EST-0027).
set rounds [expr {[info exists ::env(POST_ROUTE_ROUNDS)] ? $::env(POST_ROUTE_ROUNDS) : 0}]
set sram_paths [dict create]
set previous [violator_count $figures]
for {set round 1} {$round <= $rounds && $previous > 0} {incr round} {
  set placed [placement_state]
  global_route -start_incremental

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

  # SRAM inputs with antenna violations
  # The SRAM views give each input a gate area of 0.06 um2, so a long met4
  # run into a data pin can exceed the side area ratio even with diodes. A
  # buffer at the pin takes the long wire off the SRAM gate.
  set sram_inputs {}
  set text [read_report [dict get $figures antenna_report]]
  foreach {match pin} [regexp -all -inline -line {^\s*Pin:\s+(\S+/u_sram/\S+)\s} $text] {
    if {$pin ni $sram_inputs} {
      lappend sram_inputs $pin
    }
  }
  foreach pin $sram_inputs {
    buffer_at_macro_pin $pin sram_input [list -load_pins [get_pins $pin]]
  }
  puts "Round $round: [llength $sram_inputs] SRAM inputs with antenna violations buffered at the pin"

  # Setup, electrical and hold repair
  # A net that the repair changes loses its extracted parasitics and is timed
  # without wire until the next extraction (EST-0027). Setup repair therefore
  # runs first, while every net still has its extraction, and the slew repair
  # aims 10% under the limit. The placement estimate is no remedy, since
  # choosing it replaces the extraction on every net.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_design -slew_margin 10 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # Legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set changed 0
  dict for {name entry} [placement_state] {
    if {![dict exists $placed $name] || [dict get $placed $name] ne $entry} {
      incr changed
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_post_route_$round.rpt

  # Signal wires
  # Two trials on run F1 rerouted only the changed nets. The router misread
  # untouched wires that hold an extended point (DRT-1010 on 31 nets), and
  # with those nets rerouted too its first pass ended with 499,325 violations
  # and the second hardly fewer. Every signal wire is therefore removed, and
  # the router works from the guides, which the incremental global route
  # renewed for the changed nets.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "Round $round: $changed cells new, resized or moved; $rerouted nets to route"

  # Detailed routes and antenna repair, each antenna round followed by the
  # router
  file delete -force $drc_report
  detailed_route {*}$route_options
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    global_connect
    file delete -force $drc_report
    detailed_route {*}$route_options
  }

  set drc_count [regexp -all {violation type:} [read_report $drc_report]]
  puts "Round $round: $drc_count router violations"
  if {$drc_count > 0} {
    write_db $::env(STAGE_DIR)/5_3_eco_failed.odb
    error "detailed routing left $drc_count violations, see $drc_report"
  }
  if {![design_is_routed -verbose]} {
    write_db $::env(STAGE_DIR)/5_3_eco_failed.odb
    error "unrouted nets remain after post-route repair"
  }

  write_db $::env(STAGE_DIR)/5_3_eco.odb
  extract_corners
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
