# -----------------------------------------------------------------------------
# check_constraints.tcl: strict constraints and supplies for CI
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set failures 0
proc fail {message} {
  puts "Check failed: $message"
  incr ::failures
}

read_db $::env(STAGE_DIR)/3_2_scan_stitch.odb
set block [ord::get_db_block]

# Strict read: a query in the SDC that matches nothing stops the read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set sdc $::env(BTK_ROOT)/constraints/btk_$::env(SIGNOFF_MODE).sdc
if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc]: $message"
}

# Every endpoint constrained, every register clocked, no loop. Asynchronous
# pins have no input delay by design, and their first stages count as
# constrained when a set_max_delay bounds them.
proc bounded {direction name} {
  set object [expr {$direction eq "-from" ? [sdc_get_ports $name] : [sdc_get_pins $name]}]
  set file $::env(STAGE_DIR)/logs/bounded_$::env(SIGNOFF_MODE).txt
  report_checks $direction $object -format end -path_delay max > $file
  set handle [open $file]
  set paths [read $handle]
  close $handle
  return [string match "*max_delay*" $paths]
}

# The state banks' port 1 clock pins are tied low, as port 1 is unused
proc tied_macro_clock {name} {
  set pin [sdc_get_pins $name]
  if {![string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match *__conb_* [get_property [$driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

set report $::env(STAGE_DIR)/logs/check_setup_$::env(SIGNOFF_MODE).txt
check_setup -verbose > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle

set section ""
foreach line $lines {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*missing set_input_delay*" $section] && [bounded -from $name]} continue
  if {[string match "*unconstrained endpoint*" $section] && [bounded -to $name]} continue
  if {[string match "*unclocked*" $section] && [tied_macro_clock $name]} continue
  fail "check_setup in $::env(SIGNOFF_MODE) mode: $section: $name"
}

# Supply pins of every cell, including those that placement added
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are not connected"
}

puts "Check $::env(SIGNOFF_MODE) mode: $failures failures"
if {$failures > 0} {
  error "checks failed in $::env(SIGNOFF_MODE) mode"
}
