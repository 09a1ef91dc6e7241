# -----------------------------------------------------------------------------
# electrical_eco.tcl: the last slew and capacitance misses, by ECO on the routes
# -----------------------------------------------------------------------------

# Stage 5_7_electrical_eco follows the electrical rounds (stages 5_4 to 5_6)
# and repairs, on the extraction of their last database, the two kinds of
# miss that those rounds leave or make again:
#   - a net whose driver is already at its largest drive and slow at its own
#     pin, with its loads too near for the round's repeater: a buffer beside
#     the driver takes the net's load. Run C6 left
#     u_extract/transport_data_1[25] so, an sdfxtp_4 at 0.57 ns into a
#     repeater and a hold buffer 83 um away (0.127 pF of routed wire and
#     pins), and the third round's rules left it unchanged (run C7);
#   - an SRAM output over its capacitance limit: a buffer at the pin, as in
#     the rounds. Each round has pushed one or two other lane 2 outputs over
#     the limit by rerouting their neighbours (C5: dout0[29]; C6: dout0[9]
#     and dout0[12]). After the routes of the edits every SRAM output is
#     checked again on the new extraction, and one found over gets its
#     buffer in a further pass, two at most.
# Every other net over the limit is listed and left to the rounds. Only the
# changed nets are routed again; antennas are repaired with the diode names
# held (flow/antenna_names.tcl), and the stage extracts and reports its own
# result. ELECTRICAL_ECO_DRY_RUN=1 stops before routing, for studies.

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/5_6_electrical.odb
source $::env(FLOW_DIR)/constraints.tcl

foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
set drc_report $reports/5_7_electrical_eco_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1]

set ::eco_stage 5_7_electrical_eco
set ::eco_label electrical_eco
set ::eco_title "Electrical ECO"
source $::env(FLOW_DIR)/route_eco.tcl
source $::env(FLOW_DIR)/antenna_names.tcl

set slew_limit 0.5
set dry_run [expr {[info exists ::env(ELECTRICAL_ECO_DRY_RUN)] && $::env(ELECTRICAL_ECO_DRY_RUN)}]

# The stage's own database is written last
set output_db $::env(STAGE_DIR)/5_7_electrical_eco.odb
file delete -force $output_db
extract_corners $::env(STAGE_DIR)/5_6_electrical.odb
set figures [report_figures routed]

# =============================================================================
# Misses on the extraction
# =============================================================================

proc is_diode_inst {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

# Drives of the master's cell family above its own, usable ones only
proc has_larger_drive {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
    return 0
  }
  foreach cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> drive] && $drive > $size
        && $name ni $::env(DONT_USE_CELLS)} {
      return 1
    }
  }
  return 0
}

# Nets with a pin over the limit at the slow corner: name -> worst slew
proc slow_corner_nets {} {
  set file $::env(STAGE_DIR)/reports/electrical_eco_candidates.rpt
  file delete -force $file
  report_check_types -max_slew -violators -scenes slow > $file
  set nets [dict create]
  foreach {match pin slew} [regexp -all -inline -line {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} [read_report $file]] {
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} {
      error "slew report names $pin, which is no cell pin"
    }
    set name [[sta::sta_to_db_net [get_nets -of_objects $sta_pin]] getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return $nets
}

set placed [placement_state]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
estimate_parasitics -global_routing
read_extraction
global_route -start_incremental
detailed_placement

# SRAM outputs over their capacitance limit at either corner, each judged on
# its own net's verbose check. A violator list leaves out a pin less than
# about 1 fF over, whose slack in farads lies within the timer's tolerance
# of zero: run C8's lane 2 dout0[23] (28.06 fF for 27.56 at sign-off) was
# not listed.
proc sram_outputs_over {label} {
  set file $::env(STAGE_DIR)/reports/electrical_eco_${label}_sram_outputs.rpt
  file delete -force $file
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set net [get_full_name [get_nets -of_objects $pin]]
      foreach corner {slow fast} {
        report_check_types -max_capacitance -verbose -digits 5 -net $net -scenes $corner >> $file
      }
    }
  }
  set pattern {Pin (\S+) \S+ \(corner (\w+)\)\s+max capacitance\s+(\S+)\s+capacitance\s+(\S+)\s+-+\s+Slack\s+(\S+) \((\w+)\)}
  set checks 0
  foreach {match pin corner limit load slack verdict} [regexp -all -inline $pattern [read_report $file]] {
    incr checks
    if {$verdict eq "VIOLATED" && $pin ni $pins} {
      puts [format "Electrical ECO SRAM output %s over its capacitance limit: %.2f fF at %s (limit %.2f fF)" \
        $pin [expr {$load * 1000}] $corner [expr {$limit * 1000}]]
      lappend pins $pin
    }
  }
  if {!$checks} {
    error "no capacitance check of an SRAM output in $file"
  }
  puts "Electrical ECO $label: $checks SRAM output checks, [llength $pins] over"
  return $pins
}
set sram_outputs [sram_outputs_over routed]

# Slow drivers at their largest drive. The driver's own pin must be over the
# limit too: where only the far loads are slow, the wire is the cause and the
# rounds' repeater is the repair.
set driver_buffers {}
dict for {name slew} [slow_corner_nets] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    puts [format "Electrical ECO %-50s %.3f ns: left (clock net, port or no cell driver)" $name $slew]
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"]
  set driver_slew [get_property $pin slew_max]
  if {[has_larger_drive $master] || $driver_slew <= $slew_limit} {
    puts [format "Electrical ECO %-50s %.3f ns: left to the rounds (%s, %.3f ns at its pin)" \
      $name $slew $master $driver_slew]
    continue
  }
  puts [format "Electrical ECO %-50s %.3f ns: buffer beside %s (%.3f ns at its pin)" $name $slew $master $driver_slew]
  lappend driver_buffers [list $name $pin]
}

# Edits, after every net is judged. insert_buffer crashes in this OpenROAD
# build when no names are given.
estimate_parasitics -placement
read_extraction
set index 0
foreach entry $driver_buffers {
  lassign $entry name pin
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_driver_buffer_$index -net_name eco_driver_net_$index
  incr index
}
proc buffer_sram_outputs {pins} {
  foreach pin $pins {
    buffer_at_macro_pin $pin eco_sram_output_$::sram_buffers [list -net [get_nets -of_objects [get_pins $pin]]]
    incr ::sram_buffers
  }
}
set ::sram_buffers 0
buffer_sram_outputs $sram_outputs
puts "Electrical ECO: [llength $driver_buffers] driver buffers, [llength $sram_outputs] SRAM output buffers"

# Diodes of the changed nets stay until the antenna check after routing
legalize_changed $placed
lassign [changed_since $placed $nets_before {}] changed_cells changed_nets
if {$dry_run} {
  puts "Dry run: [llength $changed_cells] cells new, resized or moved; [llength $changed_nets] nets to route again"
  estimate_parasitics -placement
  read_extraction
  report_worst_slack -max
  report_worst_slack -min
  exit
}
set rerouted [reroute_nets $changed_nets $reports/congestion_electrical_eco.rpt]
puts "Electrical ECO: [llength $changed_cells] cells new, resized or moved; $rerouted nets to route again"
route_and_repair_antennas $route_options $drc_report $::env(STAGE_DIR)/5_7_electrical_eco_failed.odb 1

# The result on its own extraction
set written $::env(STAGE_DIR)/5_7_electrical_eco_routed.odb
write_db $written
extract_corners $written
set figures [report_figures eco]

# SRAM outputs that the new routes pushed over
for {set pass 2} {$pass <= 3} {incr pass} {
  set sram_outputs [sram_outputs_over eco[expr {$pass - 1}]]
  if {![llength $sram_outputs]} break
  set placed [placement_state]
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }
  estimate_parasitics -global_routing
  read_extraction
  global_route -start_incremental
  estimate_parasitics -placement
  read_extraction
  buffer_sram_outputs $sram_outputs
  legalize_changed $placed
  lassign [changed_since $placed $nets_before {}] changed_cells changed_nets
  set rerouted [reroute_nets $changed_nets $reports/congestion_electrical_eco$pass.rpt]
  puts "Electrical ECO pass $pass: [llength $changed_cells] cells new, resized or moved; $rerouted nets to route again"
  route_and_repair_antennas $route_options $drc_report $::env(STAGE_DIR)/5_7_electrical_eco_failed.odb $pass
  write_db $written
  extract_corners $written
  set figures [report_figures eco$pass]
}
if {$pass > 3} {
  sram_outputs_over eco3
}
file copy -force $written $output_db
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
