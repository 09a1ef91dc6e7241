# -----------------------------------------------------------------------------
# revb_setup.tcl: timing set-up and command nets of the ECO
# -----------------------------------------------------------------------------

# Same set-up as the base revision's back end, with Revision B's budgets
set ::clock_tree_built 1
read_sdc $::env(BTK_ROOT)/constraints/btk_revb_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffers from each command port back to its flop, port buffer first
proc command_chains {} {
  set chains [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match cmd_* [$bterm getName]]} {
      continue
    }
    set chain {}
    set net [$bterm getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![[lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
      error "[$bterm getName] has no port buffer"
    }
    dict set chains [$bterm getName] $chain
  }
  if {[dict size $chains] != 22} {
    error "[dict size $chains] command ports found, 22 expected"
  }
  return $chains
}

# Signal nets of the command chains, from each flop's output to its port
proc command_nets {} {
  set nets [dict create]
  dict for {port chain} [command_chains] {
    foreach inst $chain {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc report_commands {} {
  report_checks -path_delay max -to [get_ports cmd_*] -group_path_count 22 -format end
  report_checks -path_delay min -to [get_ports cmd_*] -group_path_count 3 -format end
}
