# -----------------------------------------------------------------------------
# eco_dump.tcl: list cells and signal pins of a database
# -----------------------------------------------------------------------------

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

# Clock tree: every cell that drives a clock net
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# Cells by kind
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
    set kind physical
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind other
  }
  lassign [$inst getLocation] x y
  puts $out "cell $name [$master getName] $kind $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
