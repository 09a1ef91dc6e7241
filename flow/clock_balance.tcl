# -----------------------------------------------------------------------------
# clock_balance.tcl: clk_trk branch latencies matched after the tree
# -----------------------------------------------------------------------------

# The tree builder balances each clock gate's subtree by its own estimate,
# which left the branches of clk_trk 2 ns apart at the slow corner. Each branch
# (a clock gate with its registers and SRAMs, or a macro clock pin on the
# root) is brought to the mean arrival of the ungated registers, by removing
# single-load buffers ahead of it or by putting delay cells in front of it.
set balance_clock     clk_trk
set balance_tolerance 0.12
set balance_rounds    60
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
  sky130_fd_sc_hd__clkbuf_2        0.25
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_clock_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {__(clkbuf|clkdlybuf4s\d+|buf)_\d+$} [[$inst getMaster] getName]]
}

# Moves a clock pin from its net to the input net of the buffer that drives
# it, and deletes the buffer once nothing else hangs on it
proc move_up {iterm} {
  set net [$iterm getNet]
  set driver [output_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    return 0
  }
  set buffer [$driver getInst]
  set upstream [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upstream
  if {[sink_count $net] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# Branch of a clock sink: the clock gate it sits behind, or "root"
proc branch_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      return root
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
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

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# =============================================================================
# Branches
# =============================================================================

set block [ord::get_db_block]
set root_registers {}
set branch_sinks {}
set branch_entries {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set is_macro [string match *sky130_sram_* [$master getName]]
  set is_flop  [regexp {__s?e?dfx} [$master getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {!($is_flop && $pin eq "CLK") && !($is_macro && $pin in {clk0 clk1})} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set branch [branch_of $iterm]
    if {$branch eq ""} {
      continue
    }
    set clock_pin [sta_pin $iterm]
    if {[lsearch -exact [get_property [get_property $clock_pin clocks] full_name] $balance_clock] < 0} {
      continue
    }
    if {$branch ne "root"} {
      dict lappend branch_sinks $branch $iterm
    } elseif {$is_macro} {
      dict lappend branch_sinks [$inst getName] $iterm
      dict lappend branch_entries [$inst getName] $iterm
    } else {
      lappend root_registers $iterm
    }
  }
}
dict for {branch sinks} $branch_sinks {
  if {![dict exists $branch_entries $branch]} {
    dict set branch_entries $branch [[$block findInst $branch] findITerm CLK]
  }
}

# =============================================================================
# Balancing
# =============================================================================

estimate_parasitics -placement
set target [mean_arrival $root_registers]
puts [format "Clock balance: %d ungated registers at %.3f ns, %d branches" \
  [llength $root_registers] $target [dict size $branch_sinks]]

set settled {}
set added 0
set removed 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement

  # Branch furthest from the target
  set worst ""
  set worst_offset 0.0
  dict for {branch sinks} $branch_sinks {
    if {$branch in $settled} {
      continue
    }
    set offset [expr {[mean_arrival $sinks] - $target}]
    if {abs($offset) > abs($worst_offset)} {
      set worst $branch
      set worst_offset $offset
    }
  }
  if {$worst eq "" || abs($worst_offset) <= $balance_tolerance} {
    break
  }

  set entries [dict get $branch_entries $worst]
  if {$worst_offset > 0} {
    # Late: each entry pin moves up past the buffer that drives it
    set moved 0
    foreach entry $entries {
      incr moved [move_up $entry]
    }
    if {$moved == 0} {
      lappend settled $worst
    }
    incr removed $moved
  } else {
    # Early: the longest delay cell that does not overshoot, ahead of each
    # entry pin
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= -$worst_offset + $balance_tolerance / 2} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      lappend settled $worst
      continue
    }
    foreach entry $entries {
      set name "clock_balance_$added"
      insert_buffer -buffer_cell $chosen -load_pins [sta_pin $entry] \
        -buffer_name $name -net_name "${name}_net"
      incr added
    }
  }
}

estimate_parasitics -placement
puts [format "Clock balance: %d delay cells added, %d buffers passed, %d rounds" $added $removed $round]
dict for {branch sinks} $branch_sinks {
  puts [format "  %-34s %5d sinks  %+.3f ns" $branch [llength $sinks] [expr {[mean_arrival $sinks] - $target}]]
}
