# -----------------------------------------------------------------------------
# revb_pins.tcl: command pins to the south edge, nets rebuffered
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(BASE_DB)
source $::env(ECO_DIR)/revb_setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# =============================================================================
# Fill removal
# =============================================================================

# Fill and decap leave every free site, so that moved and new cells can be
# legalized, and the metal fill goes before any net is routed again. The last
# stage fills the rows and the metal afresh.
remove_fillers
foreach inst [$block getInsts] {
  if {[string match *__decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Base routes, so that only changed nets are routed again
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

set base_status [dict create]
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# =============================================================================
# Command pins
# =============================================================================

# South row, west to east: state bank S0, calibration table, state bank S1
set die [$block getDieArea]
set south_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    lappend south_row [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set south_row [lsort -integer -index 0 $south_row]
if {[llength $south_row] != 3 || [lindex $south_row 1 2] ne "u_cal/u_sram"} {
  error "south row is not S0, calibration table, S1: $south_row"
}

# The channels beside the calibration table must open into the middle third
# of the south edge.
set third [expr {([$die xMax] - [$die xMin]) / 3}]
set west_channel [list [lindex $south_row 0 1] [lindex $south_row 1 0]]
set east_channel [list [lindex $south_row 1 1] [lindex $south_row 2 0]]
foreach channel [list $west_channel $east_channel] {
  lassign $channel start end
  if {$start < [$die xMin] + $third || $end > [$die xMin] + 2 * $third} {
    error "channel $start to $end leaves the middle third of the south edge"
  }
}
puts "Channels: west [lmap x $west_channel {expr {$x / 1000.0}}] um, east [lmap x $east_channel {expr {$x / 1000.0}}] um"

# Layer, size and pitch of the base revision's south pins
set south_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend south_pins [list [$box xMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
      }
    }
  }
}
set south_pins [lsort -integer -index 0 $south_pins]
lassign [lindex $south_pins 0] pin_x_min pin_x_max pin_y_max pin_layer
set pin_pitch [expr {[lindex $south_pins 1 0] - $pin_x_min}]
foreach pin [lrange $south_pins 1 end] previous [lrange $south_pins 0 end-1] {
  set pin_pitch [expr {min($pin_pitch, [lindex $pin 0] - [lindex $previous 0])}]
}
set pin_size [list [expr {($pin_x_max - $pin_x_min) / 1000.0}] [expr {($pin_y_max - [$die yMin]) / 1000.0}]]
puts "South pins: $pin_layer, $pin_size um, pitch [expr {$pin_pitch / 1000.0}] um"

# Edge and west or south neighbour of every signal pin
proc pin_order {} {
  set die [[ord::get_db_block] getDieArea]
  set edges [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    } elseif {[$box yMin] == [$die yMin]} {
      dict lappend edges bottom [list [$box xMin] [$bterm getName]]
    } elseif {[$box yMax] == [$die yMax]} {
      dict lappend edges top [list [$box xMin] [$bterm getName]]
    } elseif {[$box xMin] == [$die xMin]} {
      dict lappend edges left [list [$box yMin] [$bterm getName]]
    } else {
      dict lappend edges right [list [$box yMin] [$bterm getName]]
    }
  }
  set order [dict create]
  dict for {edge pins} $edges {
    set previous ""
    foreach pin [lsort -integer -index 0 $pins] {
      dict set order [lindex $pin 1] [list $edge $previous]
      set previous [lindex $pin 1]
    }
  }
  return $order
}
set base_order [pin_order]

# The phase bus opens at the west channel's mouth and the other command pins
# at the east one's, each group centred on the channel and on the layer's
# tracks, bit 0 westmost.
set phase_pins [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat "cmd_phase\[$bit\]"}]
set other_pins [concat cmd_valid cmd_boundary [lmap bit {0 1 2 3 4 5 6 7} {string cat "cmd_element\[$bit\]"}]]
set tracks [lsort -integer [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX]]
foreach channel [list $west_channel $east_channel] names [list $phase_pins $other_pins] {
  lassign $channel start end
  set first [expr {($start + $end) / 2 - ([llength $names] - 1) * $pin_pitch / 2}]
  set index [lsearch -sorted -integer -bisect $tracks $first]
  set step [expr {$pin_pitch / ([lindex $tracks 1] - [lindex $tracks 0])}]
  foreach name $names {
    set x [expr {[lindex $tracks $index] / 1000.0}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] \
      -pin_size $pin_size
    incr index $step
  }
}

# Frozen pins whose neighbour is now a command pin
set neighbours {}
dict for {name order} [pin_order] {
  if {![string match cmd_* $name] && $order ne [dict get $base_order $name]} {
    lappend neighbours $name
  }
}
puts "Pins with a new neighbour: [join $neighbours]"

# =============================================================================
# Command nets
# =============================================================================

# Each port is driven through a chain of buffers from its flop. The first
# buffer beside the flop and the port buffer stay, and the repeaters between
# them go with the antenna diodes of the nets that they drove.
set port_buffers {}
set first_buffers {}
set repeaters {}
set diodes {}
dict for {port chain} [command_chains] {
  lappend port_buffers [lindex $chain 0]
  lappend first_buffers [lindex $chain end]
  foreach inst [lrange $chain 1 end-1] {
    lappend repeaters $inst
  }
  foreach inst [lrange $chain 1 end] {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      }
    }
  }
}
puts "Command chains: [llength $repeaters] repeaters and [llength $diodes] antenna diodes removed"
set removed [lmap inst $repeaters {$inst getName}]
foreach inst $diodes {
  odb::dbInst_destroy $inst
}

# Taking the diodes out leaves gaps in the ANTENNA_ numbering, as the base's
# electrical stages do: the route stage's antenna repair holds them
# (flow/antenna_names.tcl), so no base diode is renamed.

# Port buffers onto the first buffers' nets, repeaters out
foreach port_buffer $port_buffers first_buffer $first_buffers {
  set input [$port_buffer findITerm A]
  $input disconnect
  $input connect [[$first_buffer findITerm X] getNet]
}
foreach inst $repeaters {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Port buffers on the first row, at their pins
foreach inst $port_buffers {
  set net [[$inst findITerm X] getNet]
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] \
    [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
}

# A chain whose straight course from its first buffer to its port crosses a
# south row macro gets a repeater at the corner of its way down the channel,
# level with the first buffer and above its port. Repair places repeaters on
# a straight course, which crosses the macro, and legalization then moves
# them to the strips above and below it. On the base's detailed routes of
# run C9 a repeater so moved to the south strip under the calibration table
# was routed round the table, about 1.75 times its estimated length, and
# read 0.47 ns on the extraction where the estimate on the global routes
# gave 0.31 ns.
set corner_buffers {}
foreach port_buffer $port_buffers first_buffer $first_buffers {
  lassign [$first_buffer getLocation] first_x first_y
  lassign [$port_buffer getLocation] port_x port_y
  foreach macro $south_row {
    set box [[$block findInst [lindex $macro 2]] getBBox]
    if {min($first_x, $port_x) < [$box xMax] && max($first_x, $port_x) > [$box xMin]
        && $first_y > [$box yMax] && $port_y < [$box yMin]} {
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [list [$port_buffer getName]/A] \
        -location [list [expr {$port_x / 1000.0}] [expr {$first_y / 1000.0}]] \
        -buffer_name revb_corner -net_name revb_corner_net]
      lappend corner_buffers [$block findInst [get_full_name $buffer]]
      break
    }
  }
}
puts "Channel corners: [llength $corner_buffers] repeaters"
if {"NULL" in $corner_buffers} {
  error "a channel corner repeater was not found by name"
}

# =============================================================================
# Repair
# =============================================================================

# Every other cell and net is held, so that repair reaches only the nets from
# the first buffers to the pins. The holds are released before writing.
set base_held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend base_held $inst
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend base_held $net
  }
  $net setDoNotTouch 1
}
foreach inst [concat $port_buffers $first_buffers $corner_buffers] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# No command net runs over 500 um: on run C5's Revision B each phase net ran
# from a buf_16 about 950 um (half-perimeter) through the south row's
# channel to its port buffer, which repair on the placement estimate let
# pass, and cmd_phase[2], routed and with the eight diodes of the route
# stage's antenna rounds, reached 0.509 ns at sign-off (limit 0.5 ns).
# Repair aims under the limits by the margins of the base's repair on global
# routes, since routed wires come out longer than the estimate. With the
# bound alone, run C8's Revision B left repeater wire9389 at 0.512 ns, its
# driver about 660 um of route away.
estimate_parasitics -placement
puts "Before repair"
report_commands
repair_design -max_wire_length 500 -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) \
  -verbose
puts "After repair"
report_commands

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach object $base_held {
  $object setDoNotTouch 1
}

# =============================================================================
# Legalization and global routes
# =============================================================================

# Base cells are locked, so that only new, resized and moved cells move.
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]] && $inst ni $port_buffers && $inst ni $first_buffers} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $base_status [$inst getName]]
  }
}
check_placement -verbose

# Nets with a moved, new or resized cell are routed again from scratch
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]] && $inst ni $port_buffers && $inst ni $first_buffers} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(REVB_DIR)/reports/revb_congestion.rpt

estimate_parasitics -global_routing
puts "Global routes"
report_commands

# =============================================================================
# Outputs
# =============================================================================

# Pins that the ECO moved and the base cells that it may move, resize or
# remove, with their base places, for the frozen check of the sign-off. The
# final stage lists those cells only where the final database differs from
# the base: on run F5 the route stage's repair gave four first buffers back
# their base size and place, and sign-off fails an exception that matches
# no change.
set candidates [concat $port_buffers $first_buffers]
set out [open $::env(REVB_DIR)/revb_frozen_candidates.tcl w]
puts $out "# Generated by eco/revb_pins.tcl: frozen check candidates of Revision B"
puts $out [list set frozen_pins [concat $phase_pins $other_pins $neighbours]]
set cells [dict create]
foreach name [concat $removed [lmap inst $candidates {$inst getName}]] {
  dict set cells $name [dict get $base_places $name]
}
puts $out [list set frozen_cells $cells]
close $out
puts "Frozen check candidates: [llength [concat $phase_pins $other_pins $neighbours]] pins, [dict size $cells] cells"

write_db $::env(REVB_DIR)/revb_1_pins.odb
