# -----------------------------------------------------------------------------
# handoff_ports.tcl: port slack of one mode and corner
# -----------------------------------------------------------------------------
# PORTS_DESIGN is a database (.odb) or a netlist with its top in PORTS_TOP.
# PORTS_SPEF may be empty for a top without parasitics.

set corner $::env(PORTS_CORNER)
set failures 0

foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(PORTS_DESIGN)] eq ".odb"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_db $::env(PORTS_DESIGN)
} else {
  read_verilog $::env(PORTS_DESIGN)
  link_design $::env(PORTS_TOP)
}

# Parasitics before the SDC, whose port budgets follow the clock arrivals
if {$::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
}
set ::clock_tree_built 1

# The timing model is written without the SDC's drivers, so its read-back
# leaves them out on both sides.
if {$::env(PORTS_DRIVERS)} {
  read_sdc $::env(PORTS_SDC)
} else {
  set source [open $::env(PORTS_SDC)]
  set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
  close $source
  set sdc [file rootname $::env(PORTS_OUT)].sdc
  set filtered [open $sdc w]
  puts -nonewline $filtered $text
  close $filtered
  read_sdc $sdc
}

set out [open $::env(PORTS_OUT) w]
puts $out "# $::env(PORTS_DESIGN) with $::env(PORTS_SDC) at $corner, drivers $::env(PORTS_DRIVERS)"

# =============================================================================
# Parasitics
# =============================================================================

# A driver without parasitics is allowed only where its net has no load, such
# as an unused SRAM output or a dummy clock load.
if {$::env(PORTS_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set loaded {}
  set partial -1
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} continue
    if {[regexp {^(Found \d+ unannotated drivers\.|\s*)$} $line]} continue
    if {[regexp {^\s*(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        lappend loaded $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
      continue
    }
    lappend loaded "unparsed: $line"
  }
  set passed [expr {[llength $loaded] == 0 && $partial == 0}]
  puts $out [format "check parasitics %s %d loaded drivers unannotated, %s partially %s" \
    [expr {$passed ? "pass" : "FAIL"}] [llength $loaded] $partial [lrange $loaded 0 2]]
  if {!$passed} {
    incr failures
  }
}

# =============================================================================
# Arrivals
# =============================================================================

# Only the project's mode SDC loads the mean arrival helper
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock {clk_trk clk_cfg} {
    puts $out [format "arrival %s %.4f" $clock [mean_clock_arrival $clock]]
  }
}

# =============================================================================
# Port slack
# =============================================================================

proc slack_table {label} {
  global out
  foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]] {
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property [get_ports $port] $property]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
    }
    puts $out [format "%s %s %s %s" $label $port {*}$values]
  }
}

# As constrained, then without derates, which the timing model leaves out
slack_table constrained
unset_timing_derate
slack_table nominal

close $out
exit [expr {$failures ? 1 : 0}]
