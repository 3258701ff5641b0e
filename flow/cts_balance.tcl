# Clock latency balance

# Delay the early branches of each tree so that every register is clocked within a window
# below the latest one. Port budgets count from the clock's mean arrival, and a port register
# far from it loses hold or setup at the port. The tree builder balances gated and free
# branches only coarsely, so its registers spread over about 80 ps at the slow corner.
#
# Each pass walks the tree from the root. At each buffer or clock gate it puts as many delay
# buffers in front of the input as keep the latest register below it inside the window, and
# no more than the earliest one needs. The pass then times the tree again and measures what
# one delay buffer added, for the next pass.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl
set delay_cell [lindex [exec cat $::env(FLOW_TECH_DIR)/clock_buffers.txt] 0]
set window 20.0
set passes 4

# Registers below an input pin of the tree
proc tree_below {iterm sinks} {
  upvar #0 ::balance_below below
  set key [$iterm getName]
  if {[dict exists $below $key]} {
    return [dict get $below $key]
  }
  set found {}
  set output [[$iterm getInst] getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[dict exists $sinks [$load getName]]} {
        lappend found [$load getName]
      } elseif {![[$load getInst] isBlock]} {
        lappend found {*}[tree_below $load $sinks]
      }
    }
  }
  dict set below $key $found
  return $found
}

# Choose the number of delay buffers in front of each tree pin, from the root down
proc plan_delays {net shift sinks targets window steps plan} {
  # A register beside tree cells on one net can only be delayed at its own clock pin
  set mixed 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[$load getInst] isBlock] && ![dict exists $sinks [$load getName]]} {
      set mixed 1
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
    if {[dict exists $sinks [$load getName]]} {
      if {!$mixed} continue
      set registers [list [$load getName]]
    } else {
      set registers [tree_below $load $sinks]
    }
    if {![llength $registers]} continue
    set count 1000
    set need 0
    foreach corner {slow fast} {
      set values [lmap register $registers {dict get $sinks $register $corner}]
      set early [expr {[tcl::mathfunc::min {*}$values] + [dict get $shift $corner]}]
      set late [expr {[tcl::mathfunc::max {*}$values] + [dict get $shift $corner]}]
      set target [dict get $targets $corner]
      set step [dict get $steps $corner]
      set count [expr {min($count, int(floor(($target - $late) / $step)))}]
      set need [expr {max($need, int(ceil(($target - $window - $early) / $step)))}]
    }
    set count [expr {max(0, min($count, $need))}]
    if {$count > 0} {
      dict set plan [$load getName] $count
    }
    set below_shift [dict map {corner value} $shift { expr {$value + $count * [dict get $steps $corner]} }]
    set output [[$load getInst] getFirstOutput]
    if {![dict exists $sinks [$load getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set plan [plan_delays [$output getNet] $below_shift $sinks $targets $window $steps $plan]
    }
  }
  return $plan
}

# Measure the registers' clock arrivals by the same rule as the port budgets
proc measure_arrivals {clock} {
  set arrivals {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals [$iterm getName] [dict map {corner seconds} $corners { expr {$seconds * 1e12} }]
  }
  return $arrivals
}

# Clock arrival at a pin, in ps
proc pin_arrival {clock corner name} {
  set pin [get_pins $name]
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key edge_clock edge_corner
    if {$edge_clock eq $clock && $edge_corner eq $corner} {
      return [expr {$seconds * 1e12}]
    }
  }
  error "cts: no $clock arrival at $name at the $corner corner"
}

proc report_arrivals {clock arrivals label} {
  foreach corner {slow fast} {
    set values [lmap value [dict values $arrivals] {dict get $value $corner}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "cts: %s %s %s: %d registers, mean %.1f ps, from %+.1f to %+.1f ps" $clock $label $corner \
      [llength $values] $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  }
}

# Name the latest registers, which set the balancing target, with their region and the planned
# buffers that their clock passes
proc report_latest {clock arrivals count} {
  set block [ord::get_db_block]
  set order [lsort -real -decreasing -index 1 [lmap {name value} $arrivals {list $name [dict get $value slow]}]]
  foreach item [lrange $order 0 [expr {$count - 1}]] {
    lassign $item name arrival
    set iterm [$block findITerm $name]
    set inst [$iterm getInst]
    set planned {}
    set levels 0
    while {$levels < 64} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      incr levels
      if {[string match "${clock}_*" [$driver_inst getName]]} {
        lappend planned [$driver_inst getName]
      }
      set iterm ""
      foreach candidate [$driver_inst getITerms] {
        if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
          set iterm $candidate
        }
      }
      if {$iterm eq "" || [$iterm getNet] eq "NULL"} break
    }
    puts [format "cts: %s latest: %s at %.1f ps slow, %s at (%.1f, %.1f), %d cells from the root through %s" \
      $clock $name $arrival [inst_region $inst] {*}[inst_centre $inst] $levels [join [lreverse $planned] " "]]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set root [[$block findBTerm [get_name [lindex [get_property $clock_object sources] 0]]] getNet]
  set arrivals [measure_arrivals $clock]
  report_arrivals $clock $arrivals "from the tree builder"
  report_latest $clock $arrivals 5

  # Aim at the latest registers, which no delay buffer can bring earlier. A first guess of
  # one delay buffer's delay, on the high side, keeps the first pass from overshooting.
  set targets {}
  foreach corner {slow fast} {
    dict set targets $corner [tcl::mathfunc::max {*}[lmap value [dict values $arrivals] {dict get $value $corner}]]
  }
  set steps {slow 30.0 fast 20.0}

  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ::balance_below {}
    set plan [plan_delays $root {slow 0.0 fast 0.0} $arrivals $targets $window $steps {}]
    if {![dict size $plan]} break

    # Put the delay buffers in front of each planned pin, next to it
    set inserted {}
    dict for {name count} $plan {
      set iterm [$block findITerm $name]
      lassign [$iterm getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_delay -net_name clock_delay_net
        lappend inserted [[[$iterm getNet] getFirstOutput] getInst]
      }
    }
    estimate_parasitics -placement
    set arrivals [measure_arrivals $clock]
    report_arrivals $clock $arrivals "after pass $pass"

    # Measure what one delay buffer adds, from its input to its output, and take the median. A
    # register's shift below a planned pin also holds the delays planned further down.
    foreach corner {slow fast} {
      set added {}
      foreach buffer $inserted {
        set times {}
        foreach iterm [$buffer getITerms] {
          if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            dict set times [expr {[$iterm isInputSignal] ? "in" : "out"}] [pin_arrival $clock $corner [$iterm getName]]
          }
        }
        if {[dict exists $times in] && [dict exists $times out]} {
          lappend added [expr {[dict get $times out] - [dict get $times in]}]
        }
      }
      if {[llength $added]} {
        set added [lsort -real $added]
        dict set steps $corner [lindex $added [expr {[llength $added] / 2}]]
      }
    }
    puts [format "cts: %s pass %d put %d delay buffers in front of %d tree pins, %.1f ps each at slow, %.1f at fast" \
      $clock $pass [tcl::mathop::+ {*}[dict values $plan]] [dict size $plan] [dict get $steps slow] [dict get $steps fast]]
  }
}
