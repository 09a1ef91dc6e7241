# -----------------------------------------------------------------------------
# scan_stitch.tcl: chains by clock and location after global placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/3_1_place_gp.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Seven chains on clk_trk and one on clk_cfg, on scan_in and scan_out bits
# 0 to 6 and 7
set chain_counts {clk_trk 7 clk_cfg 1}
set band_height [expr {20 * 2.72}]

# Driver of a net: the input port's name, or the output pin of a cell
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {pins} {
  return [lmap pin $pins {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}

# Follows a pin back through buffers, inverters and clock gates to a port or
# to the first other driver
proc trace_back {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm $driver]} {
      return $driver
    }
    set inst   [$driver getInst]
    set inputs [signal_inputs [$inst getITerms]]
    set clock  [$inst findITerm CLK]
    if {[string match *__sdlclkp* [[$inst getMaster] getName]]} {
      set iterm $clock
    } elseif {[llength $inputs] == 1 && $clock eq "NULL"} {
      set iterm [lindex $inputs 0]
    } else {
      return $driver
    }
  }
  error "no end tracing [[$iterm getInst] getName]"
}

# =============================================================================
# Flops by clock
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [trace_back [$inst findITerm CLK]]
  if {$root eq "" || ![string match *dbBTerm $root]} {
    error "[$inst getName] has no clock port"
  }
  dict set flops $inst [$root getName]
}

# A synchronizer's first stage samples a port or a flop of the other clock.
# It is stitched straight into its second stage, the one flop its output
# feeds, so that no chain ends on it and its output feeds nothing else.
set followers {}
dict for {inst clock} $flops {
  set source [trace_back [$inst findITerm D]]
  set foreign 0
  if {$source ne "" && [string match *dbBTerm $source]} {
    set foreign [expr {[$source getName] in {rst_trk_n rst_cfg_n}}]
  } elseif {$source ne "" && [dict exists $flops [$source getInst]]} {
    set foreign [expr {[dict get $flops [$source getInst]] ne $clock}]
  }
  if {!$foreign} continue

  set loads [signal_inputs [[[$inst findITerm Q] getNet] getITerms]]
  set stages [lsort -unique [lmap pin $loads {$pin getInst}]]
  set stage [lindex $stages 0]
  if {[llength $stages] != 1 || ![dict exists $flops $stage] || [[$stage findITerm D] getNet] ne [[$inst findITerm Q] getNet]} {
    error "synchronizer [$inst getName] does not feed exactly one flop"
  }
  dict set followers $inst $stage
}
set second_stages [dict values $followers]

# =============================================================================
# Chains
# =============================================================================

set core_bottom [[$block getCoreArea] yMin]
set chain_index 0
dict for {clock count} $chain_counts {
  # Columns of equal size from west to east, each walked in bands that turn
  # at the column's edges
  set units {}
  dict for {inst flop_clock} $flops {
    if {$flop_clock ne $clock || $inst in $second_stages} continue
    lassign [$inst getLocation] x y
    lappend units [list $x $y $inst]
  }
  set units [lsort -integer -index 0 $units]
  set total [llength $units]

  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$column * $total / $count}]
    set last  [expr {($column + 1) * $total / $count - 1}]
    set walk {}
    foreach unit [lrange $units $first $last] {
      lassign $unit x y inst
      set band [expr {int(($y - $core_bottom) / ($band_height * $dbu))}]
      lappend walk [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    # lsort is stable, so the bands keep their turning order
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]

    set chain {}
    foreach step $walk {
      set inst [lindex $step 2]
      lappend chain $inst
      if {[dict exists $followers $inst]} {
        lappend chain [dict get $followers $inst]
      }
    }

    # scan_in feeds the first flop, each flop the next, the last scan_out
    set previous [$block findNet "scan_in\[$chain_index\]"]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      [$block findBTerm "scan_in\[$chain_index\]"] connect $previous
    }
    foreach inst $chain {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The RTL drives scan_out through a buffer from a tie cell, so the
    # buffer's input moves to the chain's last flop.
    set output [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
    set driver [net_driver $output]
    set driver_inputs [signal_inputs [[$driver getInst] getITerms]]
    if {[llength $driver_inputs] == 1} {
      set tie_net [[lindex $driver_inputs 0] getNet]
      [lindex $driver_inputs 0] disconnect
      [lindex $driver_inputs 0] connect $previous
    } else {
      set tie_net $output
      [$block findBTerm "scan_out\[$chain_index\]"] disconnect
      [$block findBTerm "scan_out\[$chain_index\]"] connect $previous
    }
    # A tie cell left without loads goes too.
    if {[llength [signal_inputs [$tie_net getITerms]]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[net_driver $tie_net] getInst]
      odb::dbNet_destroy $tie_net
      set used [lmap pin [$tie getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
      if {[llength $used] == 0} {
        odb::dbInst_destroy $tie
      }
    }

    puts "Scan: chain $chain_index on $clock, [llength $chain] flops"
    incr chain_index
  }
}

write_db $::env(STAGE_DIR)/3_2_scan_stitch.odb
