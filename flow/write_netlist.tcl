# -----------------------------------------------------------------------------
# write_netlist.tcl: gate netlist of a stage database
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_db $::env(NETLIST_DB)

# Taps, decap and fill carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $::env(NETLIST_OUT) -remove_cells $physical_only
