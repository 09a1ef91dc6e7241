# -----------------------------------------------------------------------------
# handoff_lef.tcl: abstract LEF placed in the test top
# -----------------------------------------------------------------------------
# LEF_VIEW is the abstract, LEF_PINS the pin list of the database it came
# from, LEF_REVISION base or revb.

set failures 0
proc check {passed label detail} {
  global failures
  puts [format "%-4s  %s: %s" [expr {$passed ? "pass" : "FAIL"}] $label $detail]
  if {!$passed} {
    incr failures
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(LEF_VIEW)
read_verilog $::env(BTK_ROOT)/tests/handoff/btk_top.v
link_design btk_top

# =============================================================================
# Database pins
# =============================================================================

set expected {}
set source [open $::env(LEF_PINS)]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 0} continue
  switch [lindex $line 0] {
    die {
      lassign [lrange $line 1 end] die_x0 die_y0 width height
    }
    pin {
      lassign [lrange $line 1 end] name layer x0 y0 x1 y1
      dict lappend expected $name [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
    }
    default {
      error "unparsed line in $::env(LEF_PINS): $line"
    }
  }
}
close $source

# =============================================================================
# Placement in the test top
# =============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 100
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] -site unithd
set inst [$block findInst u_btk]
$inst setOrient R0
$inst setLocation [expr {$margin * $dbu}] [expr {$margin * $dbu}]
$inst setPlacementStatus FIRM
set master [$inst getMaster]

check [expr {[$master getType] eq "BLOCK"}] "class" [$master getType]
set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
check [expr {$size eq [format "%.3f x %.3f" $width $height]}] "size" "$size um, database [format "%.3f x %.3f" $width $height] um"

# =============================================================================
# Pins
# =============================================================================

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Pin shapes in the block's own coordinates, and the placed pin's box moved by
# the placement offset
set shapes {}
set unconnected {}
set moved {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes $name [format "%s %s %s %s %s" [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[$mterm getSigType] ni {POWER GROUND}} {
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected $name
    }
    set placed [$iterm getBBox]
    set own [$mterm getBBox]
    if {[$placed xMin] - [$own xMin] != $margin * $dbu || [$placed yMin] - [$own yMin] != $margin * $dbu} {
      lappend moved $name
    }
  }
}

set missing {}
set different {}
dict for {name boxes} $expected {
  if {![dict exists $shapes $name]} {
    lappend missing $name
  } elseif {[lsort [dict get $shapes $name]] ne [lsort $boxes]} {
    lappend different $name
  }
}
set extra [lmap name [dict keys $shapes] {expr {[dict exists $expected $name] ? [continue] : $name}}]
check [expr {[llength $missing] + [llength $extra] == 0}] "pins" \
  "[dict size $shapes] in the view, [dict size $expected] in the database, missing [lrange $missing 0 3], extra [lrange $extra 0 3]"
check [expr {[llength $different] == 0}] "pin shapes" \
  "[llength $different] pins differ from the database [lrange $different 0 3]"
check [expr {[llength $unconnected] == 0}] "test top" \
  "every signal pin on a top net, [llength $unconnected] unconnected [lrange $unconnected 0 3]"
check [expr {[llength $moved] == 0}] "placed pins" \
  "every pin at the placement offset, [llength $moved] off [lrange $moved 0 3]"

# Edge of each signal pin, from the view
proc expected_edge {name} {
  if {[regexp {^(clk_trk|rst_trk_n|smp_)} $name]} {
    return north
  }
  if {[regexp {^(clk_cfg|rst_cfg_n|cfg_)} $name]} {
    return west
  }
  if {[regexp {^(scan_en|test_mode|scan_in)} $name]} {
    return "south west"
  }
  if {[regexp {^scan_out} $name]} {
    return "south east"
  }
  if {[regexp {^cmd_} $name]} {
    return [expr {$::env(LEF_REVISION) eq "revb" ? "south middle" : "east"}]
  }
  return unknown
}

set misplaced {}
dict for {name boxes} $shapes {
  if {$name in {VDD VSS}} continue
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  if {$x0 == 0} {
    set edge west
  } elseif {$x1 == $width} {
    set edge east
  } elseif {$y1 == $height} {
    set edge north
  } elseif {$y0 == 0} {
    set third [expr {int(3 * ($x0 + $x1) / 2 / $width)}]
    set edge "south [lindex {west middle east} $third]"
  } else {
    set edge inside
  }
  if {$edge ne [expected_edge $name]} {
    lappend misplaced "$name on $edge"
  }
}
check [expr {[llength $misplaced] == 0}] "pin edges" \
  "[expr {[dict size $shapes] - 2}] signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 3]"

# =============================================================================
# Obstructions and supply
# =============================================================================

set blocked {}
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] \
    [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set whole [list 0.000 0.000 [format %.3f $width] [format %.3f $height]]
foreach layer {met1 met2 met3 met4} {
  set boxes [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
  check [expr {$whole in $boxes}] "$layer obstruction" \
    [expr {[llength $boxes] ? "[llength $boxes] boxes [lrange $boxes 0 1]" : "none"}]
}
check [expr {![dict exists $blocked met5]}] "met5 open" \
  [expr {[dict exists $blocked met5] ? "[llength [dict get $blocked met5]] boxes" : "no obstruction"}]

foreach {supply type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    check 0 "$supply straps" "no pin"
    continue
  }
  set straps 0
  set other 0
  foreach box [dict get $shapes $supply] {
    lassign $box layer x0 y0 x1 y1
    if {$layer eq "met5" && $x0 == 0 && $x1 == $width} {
      incr straps
    } elseif {$layer ne "met5"} {
      incr other
    }
  }
  check [expr {[$mterm getSigType] eq $type && $straps > 0 && $other == 0}] "$supply straps" \
    "[$mterm getSigType], $straps met5 straps across the block, $other shapes on other layers"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
