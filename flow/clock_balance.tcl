# -----------------------------------------------------------------------------
# clock_balance.tcl: clk_trk entry latencies matched on the trunk
# -----------------------------------------------------------------------------

# Entries are the pins where a subtree hangs on the trunk: a clock gate's
# clock pin, a register tap buffer's input or a macro clock pin. Each entry
# is brought to the latest entry's mean sink arrival by delay cells placed
# just ahead of it, so the trunk above stays as built.
set balance_tolerance 0.06
# Delays at the slow corner as first guesses, from run F2's tree; each round
# replaces a cell's figure by the mean delay of the copies already placed.
# The cells of drive 2: on run F2 the drive-1 delay cells and clkbuf_1 ahead
# of single macro clock pins gave those pins up to 190 ps of slew at
# tt_025C_1v80, over the 150 ps that the clock-pin check allows.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.15
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.40
  sky130_fd_sc_hd__clkbuf_2        0.29
}
set delay_order [dict keys $delay_cells]

# Pins whose delay cell was shortened or removed take no new one in the same
# stage, which would only undo the change
set settled_pins {}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Loads of a delay cell go back to its input net, and the cell and its
# output net are deleted
proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[output_iterm $inst] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc is_clock_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [regexp {__(clkbuf|clkdlybuf4s\d+|clkinv)_\d+$} [[$inst getMaster] getName]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_register {inst} {
  return [regexp {__s?e?dfx} [[$inst getMaster] getName]]
}

# Register clock pins and macro clock pins below a net, through buffers and
# clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_macro $inst] && $pin in {clk0 clk1}} {
      lappend sinks $iterm
    } elseif {[is_register $inst] && $pin eq "CLK"} {
      lappend sinks $iterm
    } elseif {([is_clock_buffer $inst] && $pin eq "A") || ([is_clock_gate $inst] && $pin eq "CLK")} {
      set out [output_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$out getNet]]
      }
    }
  }
  return $sinks
}

# Timer pin of a database pin; bus brackets in names are escaped, since
# get_pins reads them as a pattern
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {[llength $pin] != 1} {
    error "no timer pin $name"
  }
  return $pin
}

# Late rising arrival at a clock pin from the clock's edge, over clock paths
# only, which is the slow corner's with the flow's corners loaded. The pin's
# arrival property also counts data paths, such as a clock gate's enable,
# and read a macro clock pin 1 ns late.
proc clock_arrival {pin} {
  # The property brings the timer's arrivals up to date first
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no propagated clock path to [get_full_name $pin]"
  }
  return $latest
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  return $pins
}

# Entries of the trunk below a net: pins that are not trunk buffers
proc trunk_entries {net trunk_buffers} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in $trunk_buffers} {
      lappend entries {*}[trunk_entries [[output_iterm $inst] getNet] $trunk_buffers]
    } else {
      lappend entries $iterm
    }
  }
  return $entries
}

# Buffer ahead of the given load pins, named as given; insert_buffer appends
# a number to the names, so the instance is found from its first load and
# renamed
proc insert_clock_buffer {cell loads location name} {
  set pins {}
  foreach iterm $loads {
    lappend pins [sta_pin $iterm]
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name "${name}_net"
  set driver ""
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "no buffer found ahead of [[lindex $loads 0] getInst] for $name"
  }
  $driver rename $name
  [[output_iterm $driver] getNet] rename "${name}_net"
  return $driver
}

# Sink pins of each entry, as timer pins
proc entry_sinks {entries} {
  set sinks {}
  foreach entry $entries {
    set entry_sinks [clock_sinks_of_entry $entry]
    if {[llength $entry_sinks] > 0} {
      dict set sinks $entry [sta_pins $entry_sinks]
    }
  }
  return $sinks
}

proc latest_entry {sinks} {
  set latest -1e9
  dict for {entry entry_sinks} $sinks {
    set latest [expr {max($latest, [mean_arrival $entry_sinks])}]
  }
  return $latest
}

# One round on the present parasitics: every entry earlier than the target
# by more than the tolerance gets the longest delay cell that does not
# overshoot, just ahead of it, and a late pin behind one of those cells has
# it replaced by the next shorter. Returns the number of cells changed. The
# target stays where the latest entry was when the stage began, so that one
# cell that overshoots does not drag every other entry after it.
proc balance_round {sinks prefix target {followers {}}} {
  global balance_tolerance delay_cells delay_order settled_pins
  set latest $target
  set means {}
  dict for {entry entry_sinks} $sinks {
    dict set means $entry [mean_arrival $entry_sinks]
  }

  # Followers (single sinks) are brought up to the entries' latest mean but
  # do not set it
  foreach iterm $followers {
    dict set means $iterm [clock_arrival [sta_pin $iterm]]
  }

  # Delays of the cells placed so far
  set measured {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${prefix}_*" [$inst getName]]} continue
    set delay [expr {[clock_arrival [sta_pin [output_iterm $inst]]] \
      - [clock_arrival [sta_pin [$inst findITerm A]]]}]
    dict lappend measured [[$inst getMaster] getName] $delay
  }
  dict for {cell delays} $measured {
    set index [lsearch -exact $delay_cells $cell]
    if {$index >= 0} {
      lset delay_cells [expr {$index + 1}] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
  set delay_cells [lsort -stride 2 -index 1 -real -decreasing $delay_cells]

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  dict for {entry mean} $means {
    set gap [expr {$latest - $mean}]

    # A late pin behind a delay cell of this flow takes the next shorter
    # one, and loses the shortest
    if {$gap < -$balance_tolerance} {
      set driver [output_driver_of [$entry getNet]]
      if {$driver ne "" && [string match clock_delay_* [$driver getName]]} {
        set index [lsearch -exact $delay_order [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $delay_order] - 1} {
          $driver swapMaster [[ord::get_db] findMaster [lindex $delay_order [expr {$index + 1}]]]
          dict set settled_pins $entry 1
          incr inserted
        } elseif {$index == [llength $delay_order] - 1 && $gap < -2 * $balance_tolerance} {
          remove_delay_cell $driver
          dict set settled_pins $entry 1
          incr inserted
        }
      }
      continue
    }
    if {$gap <= $balance_tolerance || [dict exists $settled_pins $entry]} continue
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $gap + $balance_tolerance / 2} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} continue
    set box [$entry getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    while {[[ord::get_db_block] findInst "${prefix}_$index"] ne "NULL"} {
      incr index
    }
    insert_clock_buffer $chosen [list $entry] \
      [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] "${prefix}_$index"
    incr inserted
  }
  puts [format "Clock balance: target %.3f ns, %d delay cells added or shortened (delays %s)" $latest $inserted $delay_cells]
  return $inserted
}

proc report_entries {sinks} {
  dict for {entry entry_sinks} $sinks {
    puts [format "  %-44s %5d sinks  %.3f ns" \
      "[[$entry getInst] getName]/[[$entry getMTerm] getName]" [llength $entry_sinks] [mean_arrival $entry_sinks]]
  }
}

# Macro clock pins below the clock gates. The tree builder hangs them on a
# short net of their own, about 1 ns ahead of the gate's registers, so each
# is balanced with its own delay cells.
proc gated_macro_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} continue
    foreach sink [clock_sinks [[output_iterm $inst] getNet]] {
      if {[is_macro [$sink getInst]]} {
        lappend pins $sink
      }
    }
  }
  return $pins
}

# Clock pins of the clk_trk registers that capture a sample input or launch
# a command output, through port and repair buffers, which must stay near the
# mean arrival for the ports' budgets
proc is_data_buffer {inst} {
  return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst findITerm CLK]
    } elseif {[is_data_buffer $inst] && $depth < 8} {
      lappend found {*}[registers_after [[output_iterm $inst] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc register_before {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list [$inst findITerm CLK]]
    } elseif {[is_data_buffer $inst] && $depth < 8} {
      return [register_before [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
  }
  return {}
}

proc port_register_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[regexp {^smp_(valid|first|elem_i|elem_q|ref_i|ref_q)} $name]} {
      lappend pins {*}[registers_after $net 0]
    } elseif {[regexp {^(smp_ready|cmd_)} $name]} {
      lappend pins {*}[register_before $net 0]
    }
  }
  # Duplicates out in the database's order: sorting the handles would order
  # them by memory address, which differs from run to run; a clean rebuild
  # then placed and named the balancing delay cells differently from run F5
  set unique {}
  foreach pin $pins {
    if {$pin ni $unique} {
      lappend unique $pin
    }
  }
  return $unique
}

# Trunk buffers of clk_trk, by name, and the entries below them
proc clock_trunk_entries {} {
  set block [ord::get_db_block]
  set trunk_buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_trk_(root|north|central)(_west|_east|_south)?$} [$inst getName]]} {
      lappend trunk_buffers [$inst getName]
    }
  }
  set root [$block findInst clk_trk_root]
  if {$root eq "NULL"} {
    error "no clk_trk_root buffer"
  }
  return [trunk_entries [[output_iterm $root] getNet] $trunk_buffers]
}

proc clock_sinks_of_entry {entry} {
  set inst [$entry getInst]
  if {[is_macro $inst] || [is_register $inst]} {
    return [list $entry]
  }
  set out [output_iterm $inst]
  if {$out eq "" || [$out getNet] eq "NULL"} {
    return {}
  }
  set registers {}
  foreach sink [clock_sinks [$out getNet]] {
    if {[is_register [$sink getInst]]} {
      lappend registers $sink
    }
  }
  return $registers
}

# Worst slew at register and macro clock pins on the present parasitics, at
# the slowest corner loaded, with the pins over the given limit (ns). The
# clock-pin limit of sign-off is 150 ps at tt_025C_1v80; the flow has the
# slow and fast corners only, so the stages judge the slow corner against a
# limit scaled by the ratio of the slow and typical clkbuf_16 output slews.
proc report_clock_pin_slew {limit} {
  set worst 0.0
  set worst_pin ""
  set over {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    if {[is_register $inst]} {
      set pins [list [$inst findITerm CLK]]
    } elseif {[is_macro $inst]} {
      set pins [list [$inst findITerm clk0] [$inst findITerm clk1]]
    }
    foreach iterm $pins {
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set pin [sta_pin $iterm]
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        dict incr over [[$iterm getNet] getName]
      }
    }
  }
  set total 0
  dict for {net pins} $over {
    incr total $pins
  }
  puts [format "Clock pin slew: worst %.3f ns at %s; %d of %d pins over %.3f ns, on %d nets" \
    $worst $worst_pin $total $count $limit [dict size $over]]
  dict for {net pins} $over {
    puts [format "  %-52s %4d pins over" $net $pins]
  }
  return $total
}

# A register or macro clock pin that the tree builder hangs alone on an
# upper-level net, far from the net's driver, gets the slew of that long
# wire: in run F2, 0.52 ns at tt_025C_1v80 at one extractor register on a
# 1,257 um net. Each clock pin over the limit (ns, slow corner, on the
# present parasitics) whose net drives no more than two such pins gets a
# clock buffer beside it. Returns the number of buffers.
proc buffer_slow_clock_pins {limit cell} {
  set slow [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    if {[is_register $inst]} {
      set pins [list [$inst findITerm CLK]]
    } elseif {[is_macro $inst]} {
      set pins [list [$inst findITerm clk0] [$inst findITerm clk1]]
    }
    foreach iterm $pins {
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[get_property [sta_pin $iterm] slew_max] > $limit} {
        dict lappend slow [[$iterm getNet] getName] $iterm
      }
    }
  }
  set inserted 0
  dict for {net iterms} $slow {
    if {[llength $iterms] > 2} continue
    set driver [output_driver_of [[ord::get_db_block] findNet $net]]
    if {$driver eq "" || ![is_clock_buffer $driver]} continue
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set index 0
      while {[[ord::get_db_block] findInst "clock_sink_buffer_$index"] ne "NULL"} {
        incr index
      }
      insert_clock_buffer $cell [list $iterm] \
        [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] "clock_sink_buffer_$index"
      puts "Clock sink buffer clock_sink_buffer_$index ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $net"
      incr inserted
    }
  }
  return $inserted
}
