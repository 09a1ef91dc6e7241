# -----------------------------------------------------------------------------
# revb_picture.tcl: dump the south part of the Revision B layout
# -----------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]

# Window: the south row with 50 um on each side, up to the formatter's flops
set south_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    lappend south_row $box
  }
}
set left [expr {[tcl::mathfunc::min {*}[lmap box $south_row {$box xMin}]] - 50000}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $south_row {$box xMax}]] + 50000}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $south_row {$box yMax}]] + 200000}]
puts $out "window $left [$die yMin] $right $top [$block getDbUnitsPerMicron]"
set third [expr {([$die xMax] - [$die xMin]) / 3}]
puts $out "third [expr {[$die xMin] + $third}] [expr {[$die xMin] + 2 * $third}]"

# Cells in the window
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $left || [$box xMin] > $right || [$box yMin] > $top} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Pins on the south edge
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin] && [$bterm getSigType] ni {POWER GROUND}} {
    set kind [expr {[string match cmd_* [$bterm getName]] ? "command" : "pin"}]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Routed wires of every net from a command pin back to its flop
set nets {}
foreach bterm [$block getBTerms] {
  if {![string match cmd_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set step 0} {$step < 20 && $net ne ""} {incr step} {
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      break
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        puts $out "segment [join [concat $previous $point]]"
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
}
close $out
