# SRAM clock pins on the register tree

# Join each SRAM clock pin to the tree of the nearest register that drives its inputs, ahead
# of that register's clock gate. The SRAM clock in the RTL is core_clk itself, so it must never
# hang behind the gate. From the gate's clock input the pin moves up past buffers until it is
# clocked sram_lead ps before the registers' mean arrival at the slow corner, because the SRAM
# inputs need 50 ps of hold at every corner and have about 500 ps of setup to spare. On the
# registers' own leaf each write data bit took two or more hold buffers. Each SRAM clock pin
# loads 25 fF, so the SRAMs that share a net get a clock buffer of their own beside their pins.
# cts_prepare.tcl took the pins off before the tree was built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl
set sram_lead 50.0
set sram_reach 40.0
set sram_buffer_delay 30.0
set sram_buffer [lindex [exec cat $::env(FLOW_TECH_DIR)/clock_buffers.txt] end]

# Walk up from a clock net through buffers and inverters to the input net of a clock gate,
# or return nothing where the net is not gated
proc ungated_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$inst findITerm CLK] getNet]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
}

# Slow-corner clock arrival at a net's driver, in ps
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [get_pins [$driver getName]]
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner
    if {$clock eq "core_clk" && $corner eq "slow"} {
      return [expr {$seconds * 1e12}]
    }
  }
  error "cts: no core_clk arrival at [$driver getName]"
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Aim at the registers' mean arrival less the lead
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set values {}
dict for {pin corners} [dict get $latencies core_clk] {
  lappend values [expr {[dict get $corners slow] * 1e12}]
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set target [expr {$mean - $sram_lead - $sram_buffer_delay}]
puts [format "cts: SRAM clocks aimed at %.1f ps at slow, %.1f ps before the mean register arrival" \
  [expr {$target + $sram_buffer_delay}] $sram_lead]
set groups [dict create]

foreach name $::cts_srams {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Find the nearest register that drives the SRAM
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set nearest ""
  set nearest_distance 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs timing] {
    if {[get_property $start is_port]} continue
    set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$register eq $inst} continue
    set register_clock [$register findITerm CLK]
    if {$register_clock eq "NULL" || [$register_clock getNet] eq "NULL"} continue
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register drives $name"
  }

  # Join the SRAM ahead of the register's clock gate, or on its leaf where it has none
  set leaf_net [[$nearest findITerm CLK] getNet]
  set net [ungated_net $leaf_net]
  if {$net eq ""} {
    set net $leaf_net
  }

  # Move up past buffers within reach until the aim is met
  while {[driver_arrival $net] > $target} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    set source [$input getFirstOutput]
    if {$source eq "NULL"} break
    lassign [$source getAvgXY] found x y
    if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) > $sram_reach} break
    set net $input
  }
  $clock_pin connect $net
  dict lappend groups [$net getName] $clock_pin
  puts [format "cts: %s clock from %s at %+.1f ps from the mean, for %s %.1f um away" $name \
    [$net getName] [expr {[driver_arrival $net] - $mean}] [$nearest getName] \
    [expr {$nearest_distance / double($dbu)}]]
}

# Drive the SRAMs of each net from a buffer between their pins
estimate_parasitics -placement
set index 0
dict for {net_name pins} $groups {
  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set location [list [expr {$x_sum / [llength $pins] / double($dbu)}] [expr {$y_sum / [llength $pins] / double($dbu)}]]
  set name sram_clock_$index
  insert_buffer -buffer_cell $sram_buffer -net $net_name -load_pins [lmap pin $pins {get_pins [$pin getName]}] \
    -location $location -buffer_name $name -net_name ${name}_net
  puts [format "cts: %s drives %d SRAM clock pins from (%.1f, %.1f), fed from %s" $name [llength $pins] \
    {*}$location $net_name]
  incr index
}
