# -----------------------------------------------------------------------------
# scan_swap.tcl: replace every flop with its scan twin
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Each flop keeps its name and connections. Its scan data pin takes the flop's
# own data net until the chains are stitched after global placement, so the
# netlist keeps its function in both states of scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {__(e?)df} [$master getName] {__s\1df} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan twin"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan rename $name

  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets D]
  incr swapped
}

puts "Scan: $swapped flops replaced"

write_db $::env(STAGE_DIR)/2_2_scan.odb
