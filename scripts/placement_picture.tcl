# -----------------------------------------------------------------------------
# placement_picture.tcl: dump placed instances, pins and blockages
# -----------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

# Die and units
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# Instances by kind
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *tap* $name]} {
    set kind tap
  } elseif {[string match *__sdf* $name] || [string match *__df* $name]} {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5"} {
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# Placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

close $out
