# -----------------------------------------------------------------------------
# cts.tcl: clock trees built from the floorplan, then setup and hold repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
read_db $::env(STAGE_DIR)/3_place.odb
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_cell sky130_fd_sc_hd__clkbuf_16

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

# =============================================================================
# Floorplan
# =============================================================================

# The lane banks form the north row, the state banks and the calibration
# table the south row. The north strip lies above the north row, the central
# strip between the rows.
set north_row_bottom 1e9
set north_row_top    0
set south_row_top    0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_lane* [$inst getName]]} {
    set north_row_bottom [expr {min($north_row_bottom, [microns [$box yMin]])}]
    set north_row_top    [expr {max($north_row_top, [microns [$box yMax]])}]
  } else {
    set south_row_top [expr {max($south_row_top, [microns [$box yMax]])}]
  }
}
set core_top      [microns [[$block getCoreArea] yMax]]
set north_strip_y [expr {($north_row_top + $core_top) / 2}]
set central_y     [expr {($south_row_top + $north_row_bottom) / 2}]

set clock_pin [[$block findBTerm clk_trk] getBBox]
set root_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
puts [format "Clock floorplan: north strip at y %.1f, central strip at y %.1f, root at x %.1f" \
  $north_strip_y $central_y $root_x]

# =============================================================================
# Tied macro clock pins
# =============================================================================

# The state banks' port-1 clocks are tied low in the RTL, and synthesis hangs
# them on a tie cell that it shares with other constant inputs: on run F2 one
# conb_1 drove 23 pins over 846 um, and the clock pin's slew broke the
# clock-pin limit. Each tied macro clock pin gets a tie cell of its own
# beside it.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set output [[$driver getMTerm] getName]
    set name "[$inst getName]_${pin}_tie"
    set tie [odb::dbInst_create $block $tie_master [string map {/ _} $name]]
    set net [odb::dbNet_create $block "[string map {/ _} $name]_net"]
    $iterm disconnect
    $iterm connect $net
    [$tie findITerm $output] connect $net
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    # Beside the macro edge nearest the pin
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {[$box xMin] - 4 * $dbu}] }
      1 { set x [expr {[$box xMax] + 2 * $dbu}] }
      2 { set y [expr {[$box yMin] - 4 * $dbu}] }
      3 { set y [expr {[$box yMax] + 2 * $dbu}] }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    puts "Tie cell [$tie getName] for [$inst getName]/$pin ($output)"
  }
}

# =============================================================================
# Clock gates beside their registers
# =============================================================================

# Each gate goes to the centroid of the registers it drives, so its subtree
# starts where its sinks are; the legalizer finds the nearest free site.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set net [[output_iterm $inst] getNet]
  set registers {}
  foreach sink [clock_sinks $net] {
    if {[is_register [$sink getInst]]} {
      lappend registers $sink
    }
  }
  lassign [centroid $registers] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend gated_nets [$net getName]
  puts [format "Clock gate %-32s %4d registers, at %.1f %.1f" [$inst getName] [llength $registers] $x $y]
}
detailed_placement

# =============================================================================
# Register taps
# =============================================================================

# The ungated clk_trk registers hang on two taps, one for the north strip
# (the sample capture) and one for the central strip (register file, port
# and reset synchronizer), each at its registers' centroid.
set clock_net [$block findNet clk_trk]
set north_registers {}
set central_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![is_register $inst] || [[$iterm getMTerm] getName] ne "CLK"} continue
  lassign [$inst getLocation] x y
  if {[microns $y] > $north_row_bottom} {
    lappend north_registers $iterm
  } else {
    lappend central_registers $iterm
  }
}
# The tree builder skips a net that a clock buffer already drives, so each
# tap is a plain buffer until the subtrees are built.
set tap_nets {}
set taps {}
foreach {name registers} [list clk_trk_north_tap $north_registers clk_trk_central_tap $central_registers] {
  if {[llength $registers] == 0} continue
  set tap [insert_clock_buffer sky130_fd_sc_hd__buf_16 $registers [centroid $registers] $name]
  lappend taps $tap
  lappend tap_nets [[[output_iterm $tap] getNet] getName]
  puts [format "Register tap %-20s %4d registers" $name [llength $registers]]
}

# =============================================================================
# Leaves
# =============================================================================

# The builder ends a branch once its region holds 15 sinks or fewer, and
# with its own clusters of 12 the last level above them drove 10 to 13 leaf
# buffers over a quarter or half of a strip: on run C4's global routes the
# north tap's two first-level nets were 0.45 and 0.50 pF (0.68 and 0.76 ns at
# the slow corner), and seven clock nets were over 0.5 ns in all. Each root
# with 24 registers or more (the strip taps and the clock gates) gets leaf
# buffers of its own ahead of the builder, in groups sized so that the
# builder's last level holds about ten leaves, so that every subtree gets the
# level it needs. On C4's placed database, at global routing (study T1,
# section 11): clock nets over 0.5 ns 7 -> 3, worst 0.756 -> 0.670 ns,
# latest register clock 4.859 -> 4.697 ns, register clock pins over 0.21 ns
# 12 -> 0, 136 more clock cells.

# Groups of at most size registers within 100 um, greedy from the west
proc leaf_groups {registers size} {
  set items {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $iterm]
  }
  set items [lsort -integer -index 0 $items]
  set used [dict create]
  set reach [expr {100 * $::dbu}]
  set groups {}
  foreach item $items {
    lassign $item sx sy seed
    if {[dict exists $used $seed]} continue
    set near {}
    foreach other $items {
      lassign $other ox oy iterm
      if {[dict exists $used $iterm]} continue
      set d [expr {abs($ox - $sx) + abs($oy - $sy)}]
      if {$d <= $reach} {
        lappend near [list $d $iterm]
      }
    }
    set group {}
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$size - 1}]] {
      lappend group [lindex $entry 1]
      dict set used [lindex $entry 1] 1
    }
    lappend groups $group
  }
  return $groups
}

# The groups for a root: of sizes 12 down to 4, the first whose leaf count
# comes to at most CTS_LAST_LEVEL_SINKS a region once the builder has halved
# its regions down to 15 or fewer, with the level above at 17.5 or more, so
# that the builder does not stop a level early
proc root_groups {registers} {
  foreach size {12 11 10 9 8 7 6 5 4} {
    set groups [leaf_groups $registers $size]
    set leaves [llength $groups]
    set above 1e9
    while {$leaves > 15} {
      set above $leaves
      set leaves [expr {$leaves / 2.0}]
    }
    if {$leaves <= $::env(CTS_LAST_LEVEL_SINKS) && $above >= 17.5} {
      return [list $size $groups]
    }
  }
  return [list 4 $groups]
}

set ::own_leaf_buffers {}
if {$::env(CTS_OWN_LEAVES)} {
  set roots [list clk_trk_north_tap $north_registers clk_trk_central_tap $central_registers]
  foreach name $gated_nets {
    set registers {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] >= 24} {
      lappend roots [string map {/ _} $name] $registers
    }
  }
  foreach {name registers} $roots {
    lassign [root_groups $registers] size groups
    set index 0
    foreach group $groups {
      # A plain buffer until the builder has run: it skips a net that
      # already drives a clock buffer (CTS-0105)
      lappend ::own_leaf_buffers [insert_clock_buffer sky130_fd_sc_hd__buf_8 $group [centroid $group] ${name}_leaf_$index]
      incr index
    }
    puts "Own leaves: $name, [llength $registers] registers, $index leaves of up to $size"
  }
}

# =============================================================================
# Subtrees
# =============================================================================

# The tree builder builds only below the taps, the clock gates and clk_cfg.
# The trunk above them is laid out by hand below, because the builder's own
# top level put its root at the die's centre, 730 um from the clock pin, and
# matched the gated branches with chains of delay buffers.
repair_clock_inverters
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets clk_cfg] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $trunk_cell -repair_clock_nets
foreach tap $taps {
  $tap swapMaster [[ord::get_db] findMaster $trunk_cell]
}
foreach leaf $::own_leaf_buffers {
  $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
}

# The builder leaves each gate where it found it, up to 300 um from the
# roots of its subtree, and the gate's output slew reached 0.9 ns at the slow
# corner. Each gate moves to the centroid of the buffers it now drives.
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set loads {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centroid $loads] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
detailed_placement
global_connect

# A gate drives the roots of its subtree, spread over its unit: on run F3 the
# engine 0 gate (sdlclkp_4) drove 194 fF with a 0.88 ns slew at the slow
# corner, and its subtree's delay moved with every change of those wires.
# Each gate with more than one load drives a clkbuf_16 beside it, which
# drives the subtree.
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set loads {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} continue
  lassign [$inst getLocation] x y
  set name "[string map {/ _} [$inst getName]]_drive"
  insert_clock_buffer $trunk_cell $loads [list [microns $x] [microns $y]] $name
  puts [format "Clock gate %-32s drives %s (%d loads)" [$inst getName] $name [llength $loads]]
}
detailed_placement
global_connect

# =============================================================================
# Trunk
# =============================================================================

# The root stands beside the clock pin at the north middle. One branch runs
# along the north strip to the lane gates and the north tap, one down the
# channel between the middle lane banks to the central strip, where it feeds
# the extractor, formatter and engine gates, the central tap and the
# calibration table's clock pins. Branch buffers stand at the middle of the
# sinks they drive.
set entries {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend entries $iterm
  }
}
set north_entries {}
set central_entries {}
foreach iterm $entries {
  lassign [[$iterm getInst] getLocation] x y
  if {[microns $y] > $north_row_bottom} {
    lappend north_entries $iterm
  } else {
    lappend central_entries $iterm
  }
}

# Sides are judged by the pin, since a macro's origin can lie on the other
# side of the root from its clock pin (on run F3 the calibration table's
# port-1 clock, east of the root, hung on the west buffer)
proc split_by_x {iterms middle} {
  set west {}
  set east {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {[microns $x] < $middle} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  return [list $west $east]
}

set trunk_buffers {clk_trk_root clk_trk_north clk_trk_central}
insert_clock_buffer $trunk_cell $entries [list $root_x [expr {$core_top - 5}]] clk_trk_root
insert_clock_buffer $trunk_cell $north_entries [list $root_x $north_strip_y] clk_trk_north
insert_clock_buffer $trunk_cell $central_entries [list $root_x $central_y] clk_trk_central

# Macro clock pins on the south face of the south row (the calibration
# table's port-0 clock) are reached around the macro, about 500 um from the
# central strip. On run F3 that wire hung on the west buffer with the engine
# 0 branch, 0.38 pF on global routes, and gave its far pins over 1 ns of slew.
# Those pins get a branch buffer of their own beside them.
set south_entries {}
set strip_entries {}
foreach iterm $central_entries {
  lassign [$iterm getAvgXY] found x y
  if {[is_macro [$iterm getInst]] && [microns $y] < $south_row_top - 100} {
    lappend south_entries $iterm
  } else {
    lappend strip_entries $iterm
  }
}
set central_entries $strip_entries
if {[llength $south_entries] > 0} {
  lassign [[lindex $south_entries 0] getAvgXY] found x y
  insert_clock_buffer $trunk_cell $south_entries [list [microns $x] [expr {[microns $y] - 10}]] clk_trk_central_south
  lappend trunk_buffers clk_trk_central_south
  puts "Branch clk_trk_central_south: [llength $south_entries] macro clock pins"
}

# Each branch splits into a west and an east half where it has sinks on
# both sides
foreach branch {north central} {
  lassign [split_by_x [set ${branch}_entries] $root_x] west east
  set y [set ${branch}_[expr {$branch eq "north" ? "strip_y" : "y"}]]
  foreach side {west east} {
    set side_entries [set $side]
    if {[llength $side_entries] < 2} continue
    lassign [centroid $side_entries] x
    set name "clk_trk_${branch}_${side}"
    insert_clock_buffer $trunk_cell $side_entries [list [expr {($x + $root_x) / 2}] $y] $name
    lappend trunk_buffers $name
  }
}
detailed_placement
global_connect

# =============================================================================
# Entry latencies
# =============================================================================

# Constraints on the built tree
source $::env(FLOW_DIR)/constraints.tcl

set sinks [entry_sinks [clock_trunk_entries]]
set followers [concat [gated_macro_pins] [port_register_pins]]
puts "Trunk entries: [dict size $sinks], macro and port register pins: [llength $followers]"
estimate_parasitics -placement
set target [latest_entry $sinks]
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  if {[balance_round $sinks clock_delay_cts $target $followers] == 0} break
}
estimate_parasitics -placement
report_entries $sinks
detailed_placement
global_connect
report_clock_skew
estimate_parasitics -placement
report_clock_pin_slew $::env(CLOCK_PIN_SLEW_LIMIT)
if {[buffer_slow_clock_pins $::env(CLOCK_SINK_BUFFER_SLEW) sky130_fd_sc_hd__clkbuf_8] > 0} {
  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_clock_pin_slew $::env(CLOCK_PIN_SLEW_LIMIT)
}

estimate_parasitics -placement
puts "Tree before repair"
report_stage

# =============================================================================
# Setup and hold
# =============================================================================

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "Tree after repair"
report_stage
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_DIR)/4_cts.odb
