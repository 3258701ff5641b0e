# Clock-tree slew repair by driver clones
#
# The tree stage aims every clock net at 54 ps on the placement estimate (cts_slew.tcl). The
# global route then takes some band nets 1.5 to 1.9 times their Steiner length, and a west-column
# net carries 14 leaf buffers on one BUFx24, so a few tree pins end over the 60 ps clock-path limit
# at the slow corner (runs/clock-slew.rst). The resizer does not see them, since the timer's slew
# report leaves the -clock_path limit out. These procedures measure every load pin of the clock
# network at the slow corner on the parasitics in force, and split each net with a pin over the
# aim between its driver and a clone of the driver: the same cell on the same inputs, placed
# halfway to the loads that it takes over. No load gains a buffer level, so the tree's balance
# moves only by the few ps that the two shorter nets change.

# Load pins of each clock network net, as a dict of the database's net name to timer pins, found
# by walking each clock from its sources through wires, buffers, inverters, gates and muxes
proc clock_clone_network_loads {} {
  set loads [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set queue [get_property $clock sources]
    while {[llength $queue]} {
      set pin [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach vertex [$pin vertices] {
        set iterator [$vertex out_edge_iterator]
        while {[$iterator has_next]} {
          set graph_edge [$iterator next]
          set next [$graph_edge to_pin]
          if {[$graph_edge role] ni {wire combinational} || ![sta::is_clock $next]} continue
          if {[info exists seen($next)]} continue
          set seen($next) 1
          lappend queue $next
          if {[$graph_edge role] eq "wire" && ![$next is_top_level_port]} {
            set iterm [sta::sta_to_db_pin $next]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
              dict lappend loads [[$iterm getNet] getName] $next
            }
          }
        }
        $iterator finish
      }
    }
  }
  return $loads
}

# Worst slew of a pin at one scene over both edges, in ps
proc clock_clone_pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list $scene] max 0 6]
      if {![string is double -strict $text]} {
        error "clock_clone: no slew at [get_full_name $pin] ($text)"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

# Clock network nets with a load pin over the aim at the slow corner, as a list of
# {net_name worst_ps pins_over pin_count names_over}, worst first; each pin over is written to the
# report
proc clock_clone_over {aim_ps report} {
  # A vertex gives the slew that the timer last found: bring every delay up to date first
  sta::find_delays
  set scene [sta::find_scene slow]
  set over {}
  set channel [open $report w]
  set pins 0
  set worst_all 0.0
  dict for {net_name pins_of_net} [clock_clone_network_loads] {
    set worst 0.0
    set names {}
    foreach pin $pins_of_net {
      incr pins
      set slew [clock_clone_pin_slew $pin $scene]
      if {$slew > $aim_ps} {
        puts $channel [format "%-70s %-60s %6.1f" [get_full_name $pin] $net_name $slew]
        lappend names [[sta::sta_to_db_pin $pin] getName]
      }
      set worst [expr {max($worst, $slew)}]
    }
    set worst_all [expr {max($worst_all, $worst)}]
    if {[llength $names]} {
      lappend over [list $net_name $worst [llength $names] [llength $pins_of_net] $names]
    }
  }
  close $channel
  set over [lsort -real -decreasing -index 1 $over]
  puts [format "clock_clone: %d clock network load pins measured, %d nets with a pin over %.1f ps at the slow corner, worst pin %.1f ps" \
    $pins [llength $over] $aim_ps $worst_all]
  return $over
}

# Centre of a list of instance pins, in database units
proc clock_clone_centre {iterms} {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {round($x_sum / [llength $iterms])}] [expr {round($y_sum / [llength $iterms])}]]
}

# Split one net between its driver and a clone of it. Where at most half the loads are over the
# aim, those move to the clone; where more are, the half that lies farther from the driver along
# the net's longer side does. The clone sits halfway between the driver and the moved loads' centre,
# so that a long wire is shared between the clone's input and output, as a repeater would share
# it, without a buffer level more. A net with one load has its driver moved halfway between its
# own driver and the load instead, where that driver feeds it alone. Returns the clone's or the
# moved driver's name, or nothing where the net is left.
proc clock_clone_split {net_name over_names} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "clock_clone: $net_name left, not in the database"
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "clock_clone: $net_name left, driven by a port"
    return ""
  }
  set inst [$driver getInst]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {[llength $loads] < 2} {
    return [clock_clone_move_driver $net_name $inst [lindex $loads 0]]
  }
  set over [lmap iterm $loads {expr {[$iterm getName] in $over_names ? $iterm : [continue]}}]
  if {[llength $over] && 2 * [llength $over] <= [llength $loads]} {
    set moved $over
  } else {
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set keyed [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]
    set sorted [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set distances {}
    foreach group [list $first $second] {
      lassign [clock_clone_centre $group] x y
      lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set moved [expr {[lindex $distances 0] > [lindex $distances 1] ? $first : $second}]
  }
  lassign [clock_clone_centre $moved] x y
  set x [expr {round(($x + $driver_x) / 2.0)}]
  set y [expr {round(($y + $driver_y) / 2.0)}]

  # The clone takes the driver's inputs and drives a new clock net with the same routing rule.
  # The edits go through the timer's network commands, as the resizer's own do: made with the
  # database's calls inside an incremental global route, they stopped the estimate (EST-0104).
  set index 0
  while {[$block findInst "[$inst getName]_clone$index"] ne "NULL"} {
    incr index
  }
  set clone_name "[$inst getName]_clone$index"
  set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  set top [sta::top_instance]
  set clone [sta::make_instance_cmd $clone_name $lib_cell $top]
  set db_clone [sta::sta_to_db_inst $clone]
  set width [[$inst getMaster] getWidth]
  $db_clone setLocation [expr {$x - $width / 2}] $y
  $db_clone setPlacementStatus PLACED
  set new_net [sta::make_net_cmd "${net_name}_clone$index" $top]
  set db_new_net [sta::sta_to_db_net $new_net]
  $db_new_net setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $db_new_net setNonDefaultRule $rule
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set clone_pin [sta::find_pin "$clone_name/[$mterm getName]"]
    if {$clone_pin eq "NULL" || $clone_pin eq ""} {
      error "clock_clone: no pin [$mterm getName] on $clone_name"
    }
    if {$iterm eq $driver} {
      sta::connect_pin_cmd $clone [$clone_pin port] $new_net
    } elseif {[$iterm getNet] ne "NULL"} {
      set input_net [[get_pins [$iterm getName]] net]
      sta::connect_pin_cmd $clone [$clone_pin port] $input_net
    }
  }
  foreach iterm $moved {
    set pin [get_pins [$iterm getName]]
    set load_inst [$pin instance]
    set port [$pin port]
    sta::disconnect_pin_cmd $pin
    sta::connect_pin_cmd $load_inst $port $new_net
  }
  set clone $db_clone
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock_clone: %s split, %d of %d loads to %s at (%.1f, %.1f) um" \
    $net_name [llength $moved] [llength $loads] [$clone getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return [$clone getName]
}

# Move the driver of a one-load net halfway between its own driver and the load, where its input
# net feeds it alone, so that the wire is shared between its input and output
proc clock_clone_move_driver {net_name inst load} {
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend input $iterm
    }
  }
  if {[llength $input] != 1} {
    puts "clock_clone: $net_name left, one load and a driver with [llength $input] inputs"
    return ""
  }
  set input_net [[lindex $input 0] getNet]
  set source [$input_net getFirstOutput]
  set input_loads [lmap iterm [$input_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$source eq "NULL" || [llength $input_loads] != 1} {
    puts "clock_clone: $net_name left, one load and a driver on a shared input net"
    return ""
  }
  lassign [$source getAvgXY] found source_x source_y
  lassign [$load getAvgXY] found load_x load_y
  set x [expr {round(($source_x + $load_x) / 2.0)}]
  set y [expr {round(($source_y + $load_y) / 2.0)}]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "clock_clone: %s has one load, its driver %s moved to (%.1f, %.1f) um" \
    $net_name [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return [$inst getName]
}

# One round: measure, then split each net with a pin over the aim. Returns the clones' names.
proc clock_clone_repair {aim_ps report} {
  return [clock_clone_repair_nets [clock_clone_over $aim_ps $report]]
}

# Split each net of a list from clock_clone_over. Returns the names of the clones and moved
# drivers.
proc clock_clone_repair_nets {over} {
  set clones {}
  foreach entry $over {
    lassign $entry net_name worst count loads names
    puts [format "clock_clone: %s worst %.1f ps, %d of %d loads over" $net_name $worst $count $loads]
    set clone [clock_clone_split $net_name $names]
    if {$clone ne ""} {
      lappend clones $clone
    }
  }
  puts "clock_clone: [llength $clones] drivers cloned or moved"
  return $clones
}
