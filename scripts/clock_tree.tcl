# -----------------------------------------------------------------------------
# clock_tree.tcl: insertion delay and skew of the built trees
# -----------------------------------------------------------------------------
# Run by make clock-tree, which sets CLOCK_DB, CLOCK_CORNER (slow or fast) and CLOCK_SPEF

# The specification sets no skew limit, so the sign-off rule for port registers
# stands in: 300 ps (above 2% of the clk_trk period) for the register skew and
# 500 ps for each macro clock pin's distance from the register mean.
set register_skew_limit 0.300
set macro_offset_limit  0.500

# Macro clock pins that serve an access (specification, section 8.1); the
# state banks' port 1 clocks are tied low
set macro_clock_pins {clk_trk 12 clk_cfg 0}

# Expected mean register insertion delay of clk_trk on extracted parasitics
# (specification, section 9.3), held within 15%
set expected_insertion {slow 4.1 fast 1.5}
set insertion_margin   0.15

# One corner per session, because with several corners loaded OpenSTA mixes
# the clock latencies of the corners.
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(BTK_ROOT)/constraints/btk_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# =============================================================================
# Arrivals
# =============================================================================

# Rising arrival at a clock pin from the clock's rising edge, in ns, midway
# between the early and the late path so that the 5% derates cancel. Returns
# the words "ideal" or "none" where no propagated rising path exists.
proc rise_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found {}
  set kind none
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name mode]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      if {$mode eq "ideal"} {
        set kind ideal
        continue
      }
      set time [expr {([$path arrival] - $edge_time) * 1e9}]
      if {[dict exists $found $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $side]]
      }
      dict set found $side $time
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    return $kind
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# A pin whose net a tie cell drives
proc tied_low {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match *__conb_* [get_property [$driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Levels of the tree from a register clock pin back to the clock port: each
# driving cell with its rising arrival (midway between early and late) and
# its own share of the insertion delay, printed from the port down
proc print_levels {pin clock} {
  set levels {}
  set current $pin
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [$driver instance]
    lappend levels [list [get_full_name $cell] [get_property $cell ref_name] [rise_arrival $driver $clock]]
    set input [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$input eq ""} {
      set input [get_pins -quiet -of_objects $cell -filter "name == A"]
    }
    if {[llength $input] != 1} break
    set current $input
  }
  set previous 0.0
  foreach level [lreverse $levels] {
    lassign $level name master arrival
    if {![string is double -strict $arrival]} {
      puts [format "    %-44s %-30s %s" $name $master $arrival]
      continue
    }
    puts [format "    %-44s %-30s %7.3f  %+7.3f" $name [string map {sky130_fd_sc_hd__ {}} $master] \
      $arrival [expr {$arrival - $previous}]]
    set previous $arrival
  }
  set arrival [rise_arrival $pin $clock]
  puts [format "    %-44s %-30s %7.3f  %+7.3f" [get_full_name $pin] "clock pin" $arrival [expr {$arrival - $previous}]]
}

proc check {passed label detail} {
  global failures
  puts [format "%-4s  %s: %s" [expr {$passed ? "pass" : "FAIL"}] $label $detail]
  if {!$passed} {
    incr failures
  }
}

# =============================================================================
# Report
# =============================================================================

puts "Clock trees of $::env(CLOCK_DB) at corner $corner, $parasitics"
set failures 0

# Path iterators see only arrivals that a timing update has found
report_worst_slack -max

foreach clock {clk_trk clk_cfg} {
  set registers {}
  set macros {}
  set ideal {}
  set unreached {}
  set tied {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match sky130_sram_* [get_property [$pin instance] ref_name]] && [tied_low $pin]} {
      lappend tied $name
      continue
    }
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq "ideal"} {
      lappend ideal $name
    } elseif {$arrival eq "none"} {
      lappend unreached $name
    } elseif {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
      dict set macros $name $arrival
    } else {
      dict set registers $name $arrival
    }
  }

  puts ""
  puts [format "%s  %d register clock pins, %d macro clock pins, %d tied low" $clock [dict size $registers] \
    [dict size $macros] [llength $tied]]
  check [expr {[dict size $macros] == [dict get $macro_clock_pins $clock]}] "$clock macro clock pins" \
    [format "%d clocked, %d expected" [dict size $macros] [dict get $macro_clock_pins $clock]]
  check [expr {[llength $ideal] + [llength $unreached] == 0}] "$clock arrivals propagated" \
    [string trim [format "%d ideal, %d without a rising path %s" [llength $ideal] [llength $unreached] \
       [lrange [concat $ideal $unreached] 0 2]]]
  if {[dict size $registers] == 0} {
    check 0 "$clock registers" "no register clock pin"
    continue
  }

  set ranked [lsort -real -stride 2 -index 1 $registers]
  lassign [lrange $ranked 0 1] first_pin first
  lassign [lrange $ranked end-1 end] last_pin last
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  puts [format "  insertion delay  min   %7.3f ns  %s" $first $first_pin]
  puts [format "                   max   %7.3f ns  %s" $last $last_pin]
  puts [format "                   mean  %7.3f ns" $mean]
  puts [format "  skew                   %7.3f ns" [expr {$last - $first}]]
  # The levels on the way to the register nearest the mean, to the earliest
  # and to the latest, with each cell's arrival and its own delay
  set nearest [lindex [lsort -real -stride 2 -index 1 [concat {*}[lmap {name arrival} $registers \
    {list $name [expr {abs($arrival - $mean)}]}]]] 0]
  foreach {label name} [list "nearest the mean" $nearest earliest $first_pin latest $last_pin] {
    puts "  levels to the register $label"
    print_levels [get_pins $name] $clock
  }
  if {$clock eq "clk_trk" && $parasitics ne "placement estimate"} {
    set expected [dict get $expected_insertion $corner]
    check [expr {abs($mean - $expected) <= $insertion_margin * $expected}] "$clock insertion delay" \
      [format "mean %.3f ns, expected %.3f ns within %.0f%%" $mean $expected [expr {100 * $insertion_margin}]]
  }
  check [expr {$last - $first <= $register_skew_limit}] "$clock register skew" \
    [format "%.3f ns, limit %.3f ns" [expr {$last - $first}] $register_skew_limit]

  # Spread by unit
  set units {}
  dict for {name arrival} $registers {
    dict lappend units [lindex [split $name /] 0] $arrival
  }
  puts [format "  %-20s  %5s  %7s  %7s  %7s" unit pins min max mean]
  dict for {unit arrivals} [lsort -stride 2 -index 0 $units] {
    puts [format "  %-20s  %5d  %7.3f  %7.3f  %7.3f" $unit [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }

  dict for {name arrival} [lsort -stride 2 -index 0 $macros] {
    set offset [expr {$arrival - $mean}]
    check [expr {abs($offset) <= $macro_offset_limit}] "$clock macro $name" \
      [format "%.3f ns, %+.3f ns from the register mean, limit %.3f ns" $arrival $offset $macro_offset_limit]
  }
}

puts ""
puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
