# -----------------------------------------------------------------------------
# electrical_repair.tcl: slew and antenna repair chosen on the extraction
# -----------------------------------------------------------------------------

# The post-route stage repairs slew on the placement estimate, which sees
# neither the routed detours nor the diodes of its own antenna rounds. On run
# F6 it left 37 nets over the 0.5 ns limit at ss_100C_1v60 (504 pins at
# sign-off), in five kinds, each read from the extraction:
#   - 16 nets of the clock tree above the leaves: a clkbuf_16 into 0.35 to
#     0.68 pF of wire, whose own output is already at 0.5 to 0.96 ns;
#   - long data nets after a buffer, whose wire runs up to 2.6 times the
#     pins' spread and carries 33 to 55 diodes of the antenna rounds (the
#     lane address bus, the calibration table's data inputs);
#   - nets to a single group of pins far from a driver that is fast at its
#     own pin, where the wire's resistance makes the slew (track_element[0],
#     1,983 um of met1 and met2 between pins 422 um apart, 1.80 ns);
#   - tie cells whose constant runs 600 um with 44 diodes;
#   - small nets behind a weak gate (o21ai_0 at 0.6 ns into 10 fF).
# This stage judges every net on the extraction, repairs each by its kind,
# reroutes only the nets it changed, repairs antennas and extracts again;
# rounds go on while the violations fall. The extractor's clock leaf that
# kept a met1 antenna through six rounds of diodes gets its own buffer beside
# the flops at the far end of the leaf.
#
# The stage reads the detailed routes (stage 5_2) and is the only repair on
# them on the path to the final database. The post-route stage (5_3) stays
# as a study: its repair on the placement estimate took 4.3 hours on run F6
# and left 501 slew pins, and a dry run of this stage's round on run C4's
# detailed routes changed 172 cells and left 422 nets to route again. The
# SRAM outputs over their capacitance limit get the post-route stage's buffer
# at the pin. Register clock pins on branches of the tree, which the
# post-route stage moved to a leaf, are not handled here: with the flow's own
# leaves the tree stage leaves none over the clock-pin limit (no register
# clock pin over 0.21 ns at global routing, study T1, section 11).

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/5_2_route.odb
source $::env(FLOW_DIR)/constraints.tcl

foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
set drc_report $reports/5_4_electrical_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1]

set ::eco_stage 5_4_electrical
set ::eco_label electrical
set ::eco_title Electrical
source $::env(FLOW_DIR)/route_eco.tcl

# Settings, each overridable from the environment:
#   ELECTRICAL_ROUNDS         repair rounds at most. One: the count that
#                             has run. On run C4's detailed routes the first
#                             round (2.3 hours) left 14 data nets just over
#                             the limit (0.50 to 0.74 ns), repeaters whose
#                             SRAM pins took 11 to 16 diodes in its own
#                             antenna rounds and small gates whose nets it
#                             had not listed; a second round (2 here) is
#                             built but has not run, and doubles the stage
#   ELECTRICAL_TRIGGER        nets with a pin over this slew (ns) at either
#                             corner are repaired; a tenth under the limit,
#                             since rerouted nets come out longer or shorter
#   ELECTRICAL_TARGET         slew (ns) that a resized driver must reach on
#                             the extraction
#   ELECTRICAL_CLOCK_LOAD     load (pF) of one clkbuf_16 after a split: its
#                             output slew at ss_100C_1v60 is 0.37 ns there
#   ELECTRICAL_BUFFER_LOAD    the same for a buf_16 (0.36 ns)
#   ELECTRICAL_GROUP_SPREAD   pins within this span (um) count as one group
#   ELECTRICAL_REPEATER_REACH a group farther (um) from a driver that is fast
#                             at its own pin gets a repeater halfway
#   ELECTRICAL_STAGE_SLACK    a net under the limit gets a repeater or a split
#                             only where its setup slack (ns) is over this
#   ELECTRICAL_CLOCK_SPLIT    1 copies clock tree buffers and splits their
#                             loads by direction; 0 (the default) leaves the
#                             tree's nets as the tree stage built them. On
#                             run F7 the copies moved arrivals by up to
#                             1.2 ns, and the hold repair that followed,
#                             judging the new clock nets on the placement
#                             estimate, left hold at -0.447 ns and added 377
#                             buffers whose own nets then broke the slew
#                             limit (runs/f7_electrical_repair.rst, section 5).
foreach {name value} {ELECTRICAL_CLOCK_SPLIT 0 ELECTRICAL_ROUNDS 1 ELECTRICAL_TRIGGER 0.45 ELECTRICAL_TARGET 0.40
                      ELECTRICAL_CLOCK_LOAD 0.25 ELECTRICAL_BUFFER_LOAD 0.22
                      ELECTRICAL_GROUP_SPREAD 250 ELECTRICAL_REPEATER_REACH 150 ELECTRICAL_STAGE_SLACK 1.0
                      POST_ROUTE_HOLD_SLACK_MARGIN 0.05} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
# The SDC's limit on every pin, restored after each candidate search
set slew_limit 0.5

# =============================================================================
# Net queries
# =============================================================================

proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# Load pins other than diodes
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
    lappend loads $iterm
  }
  return $loads
}

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# STA's names are the database's without the escapes
proc sta_name {name} {
  return [string map {\\ {}} $name]
}

proc sta_pin {iterm} {
  return [get_pins "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc sta_net {net} {
  return [get_nets [sta_name [$net getName]]]
}

proc worst_load_slew {net} {
  set worst 0
  foreach iterm [real_loads $net] {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc net_load {net} {
  return [expr {[sta::Net_capacitance [sta_net $net] [sta::find_scene slow] max] * 1e12}]
}

# Nets with a pin over the trigger at either corner, worst first
proc slow_nets {trigger limit} {
  set_max_transition $trigger [current_design]
  set worst [dict create]
  foreach corner {slow fast} {
    set file $::env(STAGE_DIR)/reports/electrical_candidates_$corner.rpt
    file delete -force $file
    report_check_types -max_slew -violators -scenes $corner > $file
    foreach {match pin slew} [regexp -all -inline -line {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} [read_report $file]] {
      set sta_pin [get_pins -quiet $pin]
      if {[llength $sta_pin] == 1} {
        set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
      } elseif {[set bterm [[ord::get_db_block] findBTerm $pin]] ne "NULL"} {
        set net [$bterm getNet]
      } else {
        error "slew report names $pin, which is neither pin nor port"
      }
      set name [$net getName]
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
      }
    }
  }
  set_max_transition $limit [current_design]
  set order {}
  dict for {name slew} $worst {
    lappend order [list $name $slew]
  }
  return [lsort -real -decreasing -index 1 $order]
}

# =============================================================================
# Edits
# =============================================================================

set ::edit_index 0
proc new_name {kind} {
  incr ::edit_index
  return "electrical_${kind}_$::edit_index"
}

# Diodes on a net whose wires will be rebuilt: the antenna repair after the
# new routes adds the ones that the new wires need. They are only
# disconnected here and taken out after the round's last route: the antenna
# repair of the same session crashed (signal 11 in RepairAntennas::setDiodeLoc)
# after diodes had been destroyed while its incremental global routing was
# open.
set ::floating_diodes {}
proc remove_diodes {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      $iterm disconnect
      lappend ::floating_diodes $inst
      incr removed
    }
  }
  return $removed
}

proc destroy_floating_diodes {} {
  set count 0
  foreach inst $::floating_diodes {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        error "diode [$inst getName] was connected again"
      }
    }
    odb::dbInst_destroy $inst
    incr count
  }
  set ::floating_diodes {}
  return $count
}

proc count_diodes {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [is_diode [$iterm getInst]]
  }
  return $count
}

# Database edits wait until every resizer command of the round has run: an
# edit outside the resizer leaves the parasitics in a state that stops the
# next resizer command (EST-0104)
set ::later {}
proc later {args} {
  lappend ::later $args
}

# Resizer commands (insert_buffer) wait for the end of the resizing, since
# replace_cell also leaves the parasitics in that state; they run after one
# new estimate and a new reading of the extraction
set ::resizer_later {}
proc resizer_later {args} {
  lappend ::resizer_later $args
}

# A repeater driving the loads, at (x, y)
proc insert_repeater {loads x y} {
  set pins {}
  foreach iterm $loads {
    lappend pins [sta_pin $iterm]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name [new_name repeater] -net_name [new_name repeater_net]
  later remove_diodes [[lindex $loads 0] getNet]
}

# A buffer after a logic driver at (x, y), then copies of it for the groups
proc insert_split_buffer {net loads x y groups} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [sta_net $net] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name [new_name driver_buffer] -net_name [new_name driver_net]
  # The new buffer drives the loads now
  set load_net [[lindex $loads 0] getNet]
  set inst [[driver_iterm $load_net] getInst]
  if {![buffer_master $inst]} {
    error "no buffer found after the driver of [$net getName]"
  }
  later remove_diodes $load_net
  later clone_buffer $inst $load_net $groups
}

# New tie cells for the groups of a constant's pins away from the old one
proc split_tie {driver groups} {
  set master [[[$driver getInst] getMaster] getName]
  set port [[$driver getMTerm] getName]
  lassign [xy $driver] dx dy
  dict for {key group} $groups {
    lassign [centroid $group] x y
    if {abs($x - $dx) + abs($y - $dy) < 40000} continue
    set tie [place_new $master [new_name tie] [expr {$x + 3000}] $y]
    set tie_net [odb::dbNet_create [ord::get_db_block] [new_name tie_net]]
    [$tie findITerm $port] connect $tie_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
}

# Larger drives of the driver's cell, smallest first
proc larger_sizes {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> drive] || $drive <= $size} continue
    if {$name in $::env(DONT_USE_CELLS)} continue
    lappend sizes [list $drive $name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 -unique $sizes] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Resizes the driver, on the extraction, to the smallest drive whose loads
# reach the target; keeps the fastest if none does. Returns the load slew.
proc upsize_driver {inst net target} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set best_master $master
  set best [worst_load_slew $net]
  foreach candidate [larger_sizes $master] {
    if {![replace_cell [sta_name $name] $candidate]} continue
    set slew [worst_load_slew $net]
    if {$slew < $best} {
      set best $slew
      set best_master $candidate
    }
    if {$slew <= $target} break
  }
  if {[[$inst getMaster] getName] ne $best_master} {
    replace_cell [sta_name $name] $best_master
  }
  return $best
}

proc place_new {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name of $master"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Splits a net's loads into groups by direction from the driver at (dx, dy),
# each group carrying about the same wire (distance from the driver)
proc sector_groups {loads dx dy count} {
  set items {}
  foreach iterm $loads {
    lassign [xy $iterm] x y
    lappend items [list [expr {atan2($y - $dy, $x - $dx)}] [expr {abs($x - $dx) + abs($y - $dy) + 10000}] $iterm]
  }
  set items [lsort -real -index 0 $items]
  set n [llength $items]
  # Start after the widest gap between neighbouring directions
  set start 0
  set widest -1
  for {set i 0} {$i < $n} {incr i} {
    set gap [expr {[lindex $items [expr {($i + 1) % $n}] 0] - [lindex $items $i 0]}]
    if {$gap <= 0} {
      set gap [expr {$gap + 2 * acos(-1)}]
    }
    if {$gap > $widest} {
      set widest $gap
      set start [expr {($i + 1) % $n}]
    }
  }
  set items [concat [lrange $items $start end] [lrange $items 0 [expr {$start - 1}]]]
  set total 0
  foreach item $items {
    set total [expr {$total + [lindex $item 1]}]
  }
  set groups [lrepeat $count {}]
  set sum 0
  foreach item $items {
    set weight [lindex $item 1]
    set index [expr {min($count - 1, int(($sum + $weight / 2.0) * $count / $total))}]
    lset groups $index [concat [lindex $groups $index] [list [lindex $item 2]]]
    set sum [expr {$sum + $weight}]
  }
  set filled {}
  foreach group $groups {
    if {[llength $group]} {
      lappend filled $group
    }
  }
  return $filled
}

# Copies of a buffer beside it, each driving one group from the same input
# net; the first group stays on the buffer
proc clone_buffer {inst net groups {locations {}}} {
  set block [ord::get_db_block]
  set master [[$inst getMaster] getName]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set made {}
  for {set i 1} {$i < [llength $groups]} {incr i} {
    if {[llength $locations]} {
      lassign [lindex $locations $i] x y
    }
    set clone [place_new $master [new_name split] $x $y]
    [$clone findITerm A] connect $input
    set clone_net [odb::dbNet_create $block [new_name split_net]]
    $clone_net setSigType [$net getSigType]
    [$clone findITerm X] connect $clone_net
    foreach iterm [lindex $groups $i] {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lappend made $clone
  }
  return $made
}

# Distance between two points around one macro: a point above it and one
# below it (or left and right) are joined past the nearer side
proc around {ax ay bx by box} {
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set edge 1000
  if {(($ay >= $y1 - $edge && $by <= $y0 + $edge) || ($by >= $y1 - $edge && $ay <= $y0 + $edge))
      && $ax > $x0 && $ax < $x1 && $bx > $x0 && $bx < $x1} {
    return [expr {abs($ay - $by) + min(abs($ax - $x0) + abs($bx - $x0), abs($ax - $x1) + abs($bx - $x1))}]
  }
  if {(($ax >= $x1 - $edge && $bx <= $x0 + $edge) || ($bx >= $x1 - $edge && $ax <= $x0 + $edge))
      && $ay > $y0 && $ay < $y1 && $by > $y0 && $by < $y1} {
    return [expr {abs($ax - $bx) + min(abs($ay - $y0) + abs($by - $y0), abs($ay - $y1) + abs($by - $y1))}]
  }
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A point halfway from the driver to the group. One that falls on a macro
# goes just outside the edge that splits the way around the macro most
# evenly: to an SRAM pin on the far side, that is the channel beside it.
proc halfway {dx dy gx gy} {
  set x [expr {($dx + $gx) / 2}]
  set y [expr {($dy + $gy) / 2}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set margin 8000
    set best ""
    foreach point [list [list [expr {[$box xMin] - $margin}] $y] [list [expr {[$box xMax] + $margin}] $y] \
                        [list $x [expr {[$box yMin] - $margin}]] [list $x [expr {[$box yMax] + $margin}]]] {
      lassign $point px py
      set cost [expr {max([around $dx $dy $px $py $box], [around $px $py $gx $gy $box])}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $px $py]
      }
    }
    lassign $best cost x y
    break
  }
  return [list $x $y]
}

proc buffer_master {inst} {
  return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

# One net, by its kind. Returns a word for the log.
proc repair_net {net slew} {
  set target $::env(ELECTRICAL_TARGET)
  set driver [driver_iterm $net]
  if {$driver eq "" || [llength [$net getBTerms]]} {
    return "skipped (no single cell driver, or a port on the net)"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set loads [real_loads $net]
  if {![llength $loads]} {
    return "skipped (diodes only)"
  }
  set load [net_load $net]

  # Tie cells: one beside each group of the constant's pins
  if {[string match *__conb_1 $master]} {
    set port [[$driver getMTerm] getName]
    set groups [dict create]
    foreach iterm $loads {
      lassign [xy $iterm] x y
      dict lappend groups "[expr {$x / 40000}] [expr {$y / 40000}]" $iterm
    }
    set diodes [count_diodes $net]
    later remove_diodes $net
    later split_tie $driver $groups
    return "tie split into [dict size $groups] groups, $diodes diodes removed"
  }

  # Clock tree buffers: copies beside the buffer, the loads split by direction
  if {[$net getSigType] eq "CLOCK"} {
    if {!$::env(ELECTRICAL_CLOCK_SPLIT)} {
      return [format "skipped (clock tree net, %.3f pF: the tree stage's; ELECTRICAL_CLOCK_SPLIT is 0)" $load]
    }
    if {![regexp {__clkbuf_\d+$} $master]} {
      return "skipped (clock net driven by $master)"
    }
    if {$master ne "sky130_fd_sc_hd__clkbuf_16"} {
      replace_cell [sta_name [$inst getName]] sky130_fd_sc_hd__clkbuf_16
    }
    set count [expr {min([llength $loads], max(2, int(ceil($load / $::env(ELECTRICAL_CLOCK_LOAD)))))}]
    set diodes [count_diodes $net]
    later remove_diodes $net
    lassign [xy $driver] dx dy
    set groups [sector_groups $loads $dx $dy $count]
    later clone_buffer $inst $net $groups
    return [format "clock buffer split %d ways (%.3f pF), %d diodes removed" [llength $groups] $load $diodes]
  }

  # Data nets: the driver first, on the extraction
  set driver_slew [get_property [sta_pin $driver] slew_max]
  set after $slew
  set note ""
  if {$driver_slew > $target || ![buffer_master $inst]} {
    set after [upsize_driver $inst $net $target]
    if {[[$inst getMaster] getName] ne $master} {
      set note [format "driver %s -> %s, " $master [[$inst getMaster] getName]]
    }
    if {$after <= $target} {
      return [format "%sloads at %.3f ns" $note $after]
    }
  }
  # A net still under the limit gets a new stage only where its paths have
  # time for one
  set slack [get_property [sta_pin $driver] slack_max]
  if {$after <= $::slew_limit && $slack < $::env(ELECTRICAL_STAGE_SLACK)} {
    if {$note eq ""} {
      return [format "unchanged: %.3f ns under the limit, path slack %.3f ns" $after $slack]
    }
    return [format "%sloads at %.3f ns, path slack %.3f ns" $note $after $slack]
  }

  lassign [xy $driver] dx dy
  lassign [centroid $loads] gx gy
  set diodes [count_diodes $net]
  if {[spread $loads] <= $::env(ELECTRICAL_GROUP_SPREAD) * 1000} {
    # One group: a repeater halfway, where the wire's resistance is cut in two
    set distance [expr {(abs($gx - $dx) + abs($gy - $dy)) / 1000.0}]
    if {$distance < $::env(ELECTRICAL_REPEATER_REACH)} {
      if {$note eq ""} {
        return [format "unchanged: group only %.0f um away" $distance]
      }
      return [format "%sloads at %.3f ns, group only %.0f um away" $note $after $distance]
    }
    later remove_diodes $net
    lassign [halfway $dx $dy $gx $gy] x y
    resizer_later insert_repeater $loads $x $y
    return [format "%srepeater halfway (%.0f um), %d diodes removed" $note $distance $diodes]
  }

  # Spread loads: a buffer at the driver if the driver is logic, then copies
  # of that buffer, the loads split by direction
  later remove_diodes $net
  set count [expr {min([llength $loads], max(2, int(ceil($load / $::env(ELECTRICAL_BUFFER_LOAD)))))}]
  set groups [sector_groups $loads $dx $dy $count]
  if {![buffer_master $inst]} {
    resizer_later insert_split_buffer $net $loads $dx $dy $groups
    append note "buffer after the driver, "
  } else {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} {
      replace_cell [sta_name [$inst getName]] sky130_fd_sc_hd__buf_16
    }
    later clone_buffer $inst $net $groups
  }
  return [format "%sbuffer split %d ways (%.3f pF), %d diodes removed" $note [llength $groups] $load $diodes]
}

# Antenna nets of the clock tree: the pins over the ratio, and the loads
# within 30 um of them, get a copy of the leaf buffer placed among them, so
# that no long met1 run reaches them. Other nets are left to repair_antennas.
proc repair_clock_antennas {report} {
  set text [read_report $report]
  set done 0
  foreach chunk [split [string map [list "\nNet: " "\x01"] "\n$text"] "\x01"] {
    if {![regexp {^(\S+)} $chunk -> name] || ![string match *VIOLATED* $chunk]} continue
    set sta_net [get_nets -quiet [sta_name $name]]
    if {[llength $sta_net] != 1} {
      error "antenna report names $name, which is no net"
    }
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    # Pins whose section shows a violation
    set violating {}
    foreach pin_chunk [lrange [split [string map [list "\n  Pin:" "\x01"] $chunk] "\x01"] 1 end] {
      if {[string match *VIOLATED* $pin_chunk] && [regexp {^\s*(\S+)} $pin_chunk -> pin]} {
        lappend violating [sta::sta_to_db_pin [get_pins [sta_name $pin]]]
      }
    }
    if {![llength $violating]} continue
    set group {}
    foreach iterm [real_loads $net] {
      lassign [xy $iterm] x y
      foreach bad $violating {
        lassign [xy $bad] bx by
        if {abs($x - $bx) + abs($y - $by) <= 30000} {
          lappend group $iterm
          break
        }
      }
    }
    set rest {}
    foreach iterm [real_loads $net] {
      if {$iterm ni $group} {
        lappend rest $iterm
      }
    }
    set diodes [remove_diodes $net]
    lassign [centroid $group] gx gy
    lassign [xy $driver] dx dy
    clone_buffer [$driver getInst] $net [list $rest $group] [list [list $dx $dy] [list $gx $gy]]
    puts [format "Antenna net %s: %d of %d loads to a leaf buffer copy at (%.1f, %.1f), %d diodes removed" \
      $name [llength $group] [expr {[llength $group] + [llength $rest]}] [expr {$gx / 1000.0}] [expr {$gy / 1000.0}] $diodes]
    incr done
  }
  return $done
}

# =============================================================================
# Routed database as read
# =============================================================================

# ELECTRICAL_DRY_RUN=1 makes the first round's edits and legalization and
# stops before routing, writing nothing but reports: for studies only
set dry_run [expr {[info exists ::env(ELECTRICAL_DRY_RUN)] && $::env(ELECTRICAL_DRY_RUN)}]
# The stage's own database is written last, so that a stopped run leaves no
# database that make would take for a finished stage
file delete -force $::env(STAGE_DIR)/5_4_electrical.odb
set round0_db $::env(STAGE_DIR)/5_4_electrical_round0.odb
write_db $round0_db
extract_corners $round0_db
set figures [report_figures routed]
set first_figures $figures
set best_round 0
foreach corner {slow fast} {
  file copy -force $::env(STAGE_DIR)/5_4_electrical_$corner.spef $::env(STAGE_DIR)/5_4_electrical_round0_$corner.spef
}

# =============================================================================
# Repair rounds
# =============================================================================

set previous [violator_count $figures]
set best_count $previous
for {set round 1} {$round <= $::env(ELECTRICAL_ROUNDS) && $previous > 0} {incr round} {
  set placed [placement_state]
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }
  estimate_parasitics -global_routing
  read_extraction
  global_route -start_incremental
  detailed_placement

  # Candidates on the extraction, worst first; every net is judged before
  # any is changed
  set candidates [slow_nets $::env(ELECTRICAL_TRIGGER) $slew_limit]
  puts "Round $round: [llength $candidates] nets over $::env(ELECTRICAL_TRIGGER) ns"
  set touched {}
  set ::later {}
  set ::resizer_later {}

  # SRAM read data: an output drives 27.56 fF at most, and its capture flop
  # often sits over 100 um away, so each output over its capacitance limit
  # at either corner gets a buffer at the pin (run F5: 2 outputs, 37.07 fF);
  # its net is left out of the slew repairs below. Outputs within the limit
  # stay unbuffered.
  set sram_outputs {}
  set sram_nets [dict create]
  foreach corner {slow fast} {
    set text [read_report $reports/electrical_[dict get $figures label]_${corner}_max_capacitance.rpt]
    foreach {match pin} [regexp -all -inline -line {^(\S+/u_sram/dout[01]\[\d+\])\s.*VIOLATED} $text] {
      if {$pin ni $sram_outputs} {
        lappend sram_outputs $pin
        dict set sram_nets [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] getName] 1
      }
    }
  }
  foreach pin $sram_outputs {
    puts [format "Electrical SRAM output %s over its capacitance limit, setup slack %s ns: buffer at the pin" \
      $pin [path_slack $pin]]
    resizer_later buffer_at_macro_pin $pin sram_output [list -net [get_nets -of_objects [get_pins $pin]]]
  }

  foreach entry $candidates {
    lassign $entry name slew
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "candidate net $name is not in the database"
    }
    if {[dict exists $sram_nets $name]} {
      puts [format "Electrical %-60s %.3f ns: skipped (SRAM output buffered at the pin)" $name $slew]
      lappend touched $name
      continue
    }
    set outcome [repair_net $net $slew]
    if {![regexp {^(skipped|unchanged)} $outcome]} {
      lappend touched $name
    }
    puts [format "Electrical %-60s %.3f ns: %s" $name $slew $outcome]
  }
  estimate_parasitics -placement
  read_extraction
  foreach action $::resizer_later {
    {*}$action
  }
  foreach action $::later {
    {*}$action
  }
  set antenna_splits [repair_clock_antennas [dict get $figures antenna_report]]

  # Setup where it fails on the extraction; then hold, on the extraction
  # with the new nets on the placement estimate
  estimate_parasitics -placement
  read_extraction
  if {[dict get $figures setup_endpoints] > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  }
  repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_SLACK_MARGIN) -verbose

  legalize_changed $placed
  lassign [changed_since $placed $nets_before $touched] changed_cells changed_nets
  if {$dry_run} {
    puts "Dry run: [llength $changed_cells] cells new, resized or moved; [llength $changed_nets] nets to route again"
    estimate_parasitics -placement
    read_extraction
    report_check_types -max_slew -max_capacitance -violators -scenes slow
    report_worst_slack -max
    report_worst_slack -min
    exit
  }
  set rerouted [reroute_nets $changed_nets $reports/congestion_electrical_$round.rpt]
  puts "Round $round: [llength $changed_cells] cells new, resized or moved; $rerouted nets to route again"
  route_and_repair_antennas $route_options $drc_report $::env(STAGE_DIR)/5_4_electrical_failed.odb $round

  puts "Round $round: [destroy_floating_diodes] disconnected diodes taken out"
  set round_db $::env(STAGE_DIR)/5_4_electrical_round$round.odb
  write_db $round_db
  extract_corners $round_db
  foreach corner {slow fast} {
    file copy -force $::env(STAGE_DIR)/5_4_electrical_$corner.spef $::env(STAGE_DIR)/5_4_electrical_round${round}_$corner.spef
  }
  set figures [report_figures round$round]
  set count [violator_count $figures]
  if {$count < $best_count} {
    set best_count $count
    set best_round $round
  }
  if {$count >= $previous} break
  set previous $count
}

# =============================================================================
# Results
# =============================================================================

# The stage's database is the round with the fewest violations
puts "Electrical: round $best_round kept ($best_count violations)"
foreach corner {slow fast} {
  file copy -force $::env(STAGE_DIR)/5_4_electrical_round${best_round}_$corner.spef \
    $::env(STAGE_DIR)/5_4_electrical_$corner.spef
}
file copy -force $::env(STAGE_DIR)/5_4_electrical_round$best_round.odb $::env(STAGE_DIR)/5_4_electrical.odb
puts "Electrical: [expr {[dict get $figures cells] - [dict get $first_figures cells]}] cells added in the last round's\
  database, [expr {[dict get $figures diodes] - [dict get $first_figures diodes]}] diodes"
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
