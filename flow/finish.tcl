# -----------------------------------------------------------------------------
# finish.tcl: fill, final database, netlist and parasitics
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/5_7_electrical_eco.odb
source $::env(FLOW_DIR)/constraints.tcl

# Decap first, then plain fill, in every free site
filler_placement $::env(FILL_CELLS)

# A decap cell beside a tie cell could break npc.2 as a logic cell would, so
# those sites take plain fill, which has no npc shapes.
set block [ord::get_db_block]
set row_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_edges "[$box yMin] [$box xMin]" $inst
  dict lappend row_edges "[$box yMin] [$box xMax]" $inst
}
set db [ord::get_db]
set site [expr {[[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]}]
set replaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set box [$inst getBBox]
  foreach key [list "[$box yMin] [$box xMin]" "[$box yMin] [$box xMax]"] {
    foreach neighbour [dict get $row_edges $key] {
      if {$neighbour eq $inst || ![string match *__decap_* [[$neighbour getMaster] getName]]} continue
      lassign [$neighbour getOrigin] x y
      set orient [$neighbour getOrient]
      set sites [expr {[[$neighbour getMaster] getWidth] / $site}]
      set name [$neighbour getName]
      odb::dbInst_destroy $neighbour
      foreach width {8 4 2 1} {
        while {$sites >= $width} {
          set fill [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__fill_$width] "${name}_fill_$sites"]
          $fill setOrient $orient
          $fill setOrigin $x $y
          $fill setPlacementStatus PLACED
          set x [expr {$x + $width * $site}]
          set sites [expr {$sites - $width}]
        }
      }
      incr replaced
    }
  }
}
puts "Fill: $replaced decap cells beside tie cells replaced by fill"

# The tie cells' padding kept logic away; fill may abut them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
global_connect

# Metal density fill by the platform's rules
density_fill -rules $::env(FILL_CONFIG)

write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
# Netlist without taps, decap and fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $::env(STAGE_DIR)/6_final.v -remove_cells $physical_only
write_sdc -no_timestamp $::env(STAGE_DIR)/6_final.sdc

# Parasitics and final timing at the slow corner, with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_SLOW_RULES)
write_spef $::env(STAGE_DIR)/6_final.spef
read_spef -corner slow $::env(STAGE_DIR)/6_final.spef
report_stage
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
