# -----------------------------------------------------------------------------
# floorplan.tcl: outline, macro bands, pins and tracks
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(STAGE_DIR)/1_synth.v
link_design btk
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# =============================================================================
# Outline
# =============================================================================

# Macro rings stay clear of rows on every side, so the halo also keeps rows
# off the pins on all four faces.
set halo 10.0

# The outline was set at RTL freeze from the frozen netlist: 46% utilization
# (cells at their scan twins' size, the seven macros, and taps in a
# checkerboard) at about 3:1, rounded to rows and sites. The derivation is in
# the specification (section Floorplan). The outline is now a specification
# limit and is written here as numbers, so that a resynthesis does not move
# the core, the macros or the pins by a site or a row.
set core_width  3623.88
set core_height 1210.40

# Utilization of this netlist in that outline, for the log only
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[regsub {__(e?)df} [$master getName] {__s\1df} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The margin keeps the core on the site and row grid of the die.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts [format "Outline: cells %.0f um2, macros %.0f um2, %.2f%% of the core" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# =============================================================================
# Macro bands
# =============================================================================

set core_left   $margin_x
set core_right  [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]
set core_middle [expr {$margin_x + $core_width / 2}]

# SRAM pin faces sit on the global router's 6.9 um grid. A face 0.8 um above
# a grid line left the cell above it without vertical capacity, and 47 to 62
# such cells overflowed; on the grid line none did.
proc sram_top {y direction} {
  set steps [expr {$y / 6.9}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {round(6.9 * $steps * 1000) / 1000.0}]
}

proc on_sites {x} {
  set pitch $::site_width
  return [expr {round($x / $pitch) * $pitch}]
}

# A macro closer to the core edge than a tapped row can be goes flush with it.
set min_row 14.0
proc flush_low {low edge} {
  return [expr {$low - $edge < $::halo + $::min_row ? $edge : $low}]
}
proc flush_high {high edge} {
  return [expr {$edge - $high < $::halo + $::min_row ? $edge : $high}]
}

set lanes {}
set state_banks {}
set calibration ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_lane(\d)/} $name -> index]} {
    lappend lanes [list $index $inst]
  } elseif {[regexp {^u_engine(\d)/} $name -> index]} {
    lappend state_banks [list $index $inst]
  } elseif {[string match u_cal/* $name]} {
    set calibration $inst
  }
}
set lanes       [lsort -index 0 $lanes]
set state_banks [lsort -index 0 $state_banks]
if {[llength $lanes] != 4 || [llength $state_banks] != 2 || $calibration eq ""} {
  error "expected four lane banks, two state banks and the calibration table"
}

# North row: each lane bank in R0 under its own quarter of the north edge,
# about 150 um below the core's top for the capture and accumulate logic
set north_strip 150.0
foreach entry $lanes {
  lassign $entry index inst
  set master [$inst getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set top    [flush_high [sram_top [expr {$core_top - $north_strip}] down] $core_top]
  set left   [on_sites [expr {$core_left + ($index + 0.5) * $core_width / 4 - $width / 2}]]
  place_macro -macro_name [$inst getName] -location [list $left [expr {$top - $height}]] -orientation R0 -exact
  set lane_center($index) [expr {$left + $width / 2}]
  set north_bottom [expr {$top - $height}]
}

# South row: calibration table in R0 at the middle, state banks in MX on both
# sides with wiring channels between them, about 40 um above the core's bottom
set south_strip 40.0
set channel     170.0
set bank_height [microns [[[lindex $state_banks 0 1] getMaster] getHeight]]
set bank_width  [microns [[[lindex $state_banks 0 1] getMaster] getWidth]]
set south_top   [sram_top [expr {[flush_low [expr {$core_bottom + $south_strip}] $core_bottom] + $bank_height}] up]

set cal_master [$calibration getMaster]
set cal_width  [microns [$cal_master getWidth]]
set cal_height [microns [$cal_master getHeight]]
set cal_left   [on_sites [expr {$core_middle - $cal_width / 2}]]
place_macro -macro_name [$calibration getName] -location [list $cal_left [expr {$south_top - $cal_height}]] -orientation R0 -exact

set west_left [on_sites [expr {$cal_left - $channel - $bank_width}]]
set east_left [on_sites [expr {$cal_left + $cal_width + $channel}]]
place_macro -macro_name [[lindex $state_banks 0 1] getName] -location [list $west_left [expr {$south_top - $bank_height}]] -orientation MX -exact
place_macro -macro_name [[lindex $state_banks 1 1] getName] -location [list $east_left [expr {$south_top - $bank_height}]] -orientation MX -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Channels beside the calibration table
# Left open, the placer fills them with logic and the wires of the table and
# both state banks crowd their mouths. Soft blockages keep the placer out and
# still admit repair buffers.
set channel_bottom $core_bottom
set channel_top    $south_top
create_blockage -soft -region [list [expr {$west_left + $bank_width + $halo}] $channel_bottom \
  [expr {$cal_left - $halo}] $channel_top]
create_blockage -soft -region [list [expr {$cal_left + $cal_width + $halo}] $channel_bottom \
  [expr {$east_left - $halo}] $channel_top]
puts [format "Bands: south row top %.2f um, north row bottom %.2f um, central strip %.2f um" \
  $south_top $north_bottom [expr {$north_bottom - $south_top}]]

# Rows and halos
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row

# =============================================================================
# Pins
# =============================================================================

# North and south pins on met2 every sixth track, east and west pins on met3
# every fourth track, each 1 um deep
set pin_depth 1.0
proc place_row {names edge center} {
  if {$edge in {north south}} {
    lassign {met2 0.23 0.46 6 0.28} layer offset track step width
  } else {
    lassign {met3 0.34 0.68 4 0.30} layer offset track step width
  }
  set pitch [expr {$step * $track}]
  set count [llength $names]
  set first [expr {$center - ($count - 1) * $pitch / 2}]
  set first [expr {$offset + round(($first - $offset) / $track) * $track}]
  set depth $::pin_depth
  foreach name $names {
    switch $edge {
      north { set location [list $first [expr {$::die_height - $depth / 2}]] }
      south { set location [list $first [expr {$depth / 2}]] }
      east  { set location [list [expr {$::die_width - $depth / 2}] $first] }
      west  { set location [list [expr {$depth / 2}] $first] }
    }
    set size [expr {$edge in {north south} ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set first [expr {$first + $pitch}]
  }
}

proc bus {name first last} {
  set step [expr {$last < $first ? -1 : 1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Sample bus: slot k above lane k
for {set slot 0} {$slot < 4} {incr slot} {
  set high [expr {8 * $slot + 7}]
  set low  [expr {8 * $slot}]
  set names [concat [bus smp_elem_i $high $low] [bus smp_elem_q $high $low]]
  place_row $names north $lane_center($slot)
}

# Clock, reset, handshake and reference at the north middle
set names [concat [bus smp_ref_i 15 0] {smp_valid smp_first clk_trk rst_trk_n smp_ready} [bus smp_ref_q 15 0]]
place_row $names north $core_middle

# Central strip height, shared by the east and west pin rows
set central_middle [expr {($south_top + $north_bottom) / 2}]

# Phase commands on the east edge
set names [concat {cmd_valid cmd_boundary} [bus cmd_element 7 0] [bus cmd_phase 11 0]]
place_row $names east $central_middle

# Register port, its clock and its reset on the west edge
set names [concat {clk_cfg rst_cfg_n cfg_req cfg_write cfg_ack} [bus cfg_addr 11 0] [bus cfg_wdata 31 0] [bus cfg_rdata 31 0]]
place_row $names west $central_middle

# Test pins in the south edge's west and east thirds, which leaves the middle
# third free for the commands of the next revision
set names [concat {scan_en test_mode} [bus scan_in 0 7]]
place_row $names south [expr {$core_left + $core_width / 6}]
place_row [bus scan_out 0 7] south [expr {$core_left + 5 * $core_width / 6}]

set unplaced [llength [lsearch -all -exact [lmap bterm [$block getBTerms] {$bterm getFirstPinPlacementStatus}] NONE]]
if {$unplaced > 0} {
  error "$unplaced pins have no place"
}

write_db $::env(STAGE_DIR)/2_1_floorplan.odb
