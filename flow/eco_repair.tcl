# ECO repair on the extraction
#
# Slew and hold repair for the ECO stage, read from the extracted parasitics as they stand. The
# resizer's repair_design and repair_timing estimate every net again from placement before they
# start, so on drt-6 they saw 8 slew misses where the extraction had 56; these procedures change
# only the nets that the extraction shows over a limit, and the changed nets take placement
# estimates while every other net keeps its extracted view.

# Instance pin by the timer's name of it. The database keeps the brackets of the flat names
# escaped, so the name is looked up in the timer and taken across.
proc eco_iterm {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return "NULL"
  }
  return [sta::sta_to_db_pin $pin]
}

# Pins over the slew limit at either corner, from the checker's own report. With an aim (ps),
# the pins over the aim instead: the design's max_transition is set to the aim for the report,
# since the timer takes the lower of it and each pin's Liberty limit (320 ps on this library's
# data pins), and set back to 100,000 ps afterwards, where the Liberty limits govern again. The
# SDC sets no design-wide max_transition, only the clock-path limit, which this leaves alone.
proc eco_slew_pins {report {aim ""}} {
  if {$aim ne ""} {
    set_max_transition $aim [current_design]
  }
  report_check_types -max_slew -violators > $report
  if {$aim ne ""} {
    set_max_transition 100000 [current_design]
  }
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  close $channel
  return $pins
}

# Next stronger cell of the same function and threshold, or nothing
proc eco_stronger_master {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} $name -> function whole fraction suffix library]} {
    return ""
  }
  set strength [expr {$whole + ($fraction eq "" ? 0.0 : double("0.[string range $fraction 1 end]"))}]
  set best ""
  set best_strength 1e9
  foreach lib_cell [get_lib_cells -quiet */${function}x*${library}] {
    set candidate [get_name $lib_cell]
    if {[get_property $lib_cell dont_use]} continue
    if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} $candidate -> other_function other_whole other_fraction]} continue
    if {$other_function ne $function} continue
    set other [expr {$other_whole + ($other_fraction eq "" ? 0.0 : double("0.[string range $other_fraction 1 end]"))}]
    if {$other > $strength && $other < $best_strength} {
      set best $candidate
      set best_strength $other
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [[ord::get_db] findMaster $best]
}

# Centre of a list of instance pins, in um
proc eco_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {$x_sum / [llength $iterms] / $dbu}] [expr {$y_sum / [llength $iterms] / $dbu}]]
}

# Repair each net with a load over the slew limit. Its driver is made stronger; a net with
# split_loads or more loads over the limit gets a buffer for each half of its loads, split
# along the longer side; a net whose loads over the limit lie more than repeater_reach um
# from the driver gets a repeater halfway to them.
proc eco_repair_slew {report repeater_cell repeater_reach split_loads {aim ""}} {
  return [eco_repair_slew_pins [eco_slew_pins $report $aim] $repeater_cell $repeater_reach $split_loads]
}

# The same repair for a list of pins, by the timer's or the database's name
proc eco_repair_slew_pins {pins repeater_cell repeater_reach split_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach name $pins {
    set iterm [eco_iterm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      puts "eco: slew at $name left, not a cell input"
      continue
    }
    set net [$iterm getNet]
    dict lappend nets [$net getName] $iterm
  }
  set resized 0
  set stronger {}
  set buffers 0
  dict for {net_name over} $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [eco_stronger_master [$inst getMaster]]
      if {$master ne ""} {
        lappend stronger $inst $master
      }
      lassign [$driver getAvgXY] found driver_x driver_y
    } else {
      set bterm [lindex [$net getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found driver_x driver_y
    }
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]
    lassign [eco_centre $over] load_x load_y
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $over] >= $split_loads} {
      set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set keyed [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]
      set sorted [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
      set half [expr {[llength $sorted] / 2}]
      set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
      set locations [lmap group $groups {eco_centre $group}]
    } elseif {$distance > $repeater_reach} {
      set groups [list $over]
      set locations [list [list [expr {($load_x + $driver_x) / 2.0}] [expr {($load_y + $driver_y) / 2.0}]]]
    } else {
      set groups {}
      set locations {}
    }
    foreach group $groups location $locations {
      insert_buffer -buffer_cell $repeater_cell -net $net_name -load_pins [lmap iterm $group {get_pins [$iterm getName]}] \
        -location $location -buffer_name eco_slew -net_name eco_slew_net
      incr buffers
    }
    puts [format "eco: slew on %s, %d of %d loads over the limit, %.1f um from the driver, %d buffers" \
      $net_name [llength $over] [llength $loads] $distance [llength $groups]]
  }
  # The drivers are made stronger after every buffer is in. A master swap is a database edit
  # outside the resizer, and once every net has an estimate, the next resizer command stops on
  # the changed net that the swap leaves pending (EST-0104).
  foreach {inst master} $stronger {
    $inst swapMaster $master
    incr resized
  }
  puts "eco: slew repair, [llength $pins] pins over the limit on [dict size $nets] nets, $resized drivers made stronger, $buffers buffers"
  puts "eco: [sta::max_slew_violation_count] pins over the slew limit after the repair, new nets on placement estimates"
  return [expr {$resized + $buffers}]
}

# Repair hold at both corners with a hold buffer in front of each endpoint under the margin,
# where the endpoint's setup slack leaves room for it, in up to three rounds
proc eco_repair_hold {hold_cell margin_ps setup_room_ps} {
  set block [ord::get_db_block]
  set added 0
  set skipped {}
  for {set round 1} {$round <= 3} {incr round} {
    # Take the endpoints' names first, since a netlist change ends the paths found
    set names {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max [expr {$margin_ps}]] {
      lappend names [get_full_name [get_property $path_end endpoint]]
    }
    set fixed 0
    foreach pin_name $names {
      if {$pin_name in $skipped} continue
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        # A cell input: the buffer goes in front of the pin
        if {[get_property $pin direction] ne "input"} continue
        set iterm [eco_iterm $pin_name]
        if {$iterm eq "NULL"} continue
        set load $pin
        set net_name [[$iterm getNet] getName]
        lassign [$iterm getAvgXY] found x y
      } else {
        # An output port (pass-13's round stopped on score_out[466], which get_pins does not
        # find): the buffer goes between the port's net and the port, at the port
        set port [get_ports -quiet $pin_name]
        set bterm [$block findBTerm $pin_name]
        if {$port eq "" || [get_property $port direction] ne "output" || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          lappend skipped $pin_name
          puts "eco: hold at $pin_name left, neither a cell input nor an output port"
          continue
        }
        set load $port
        set net_name [[$bterm getNet] getName]
        lassign [$bterm getFirstPinLocation] found x y
      }
      set setup [get_property $load slack_max]
      if {$setup ne "INF" && $setup < $setup_room_ps} {
        lappend skipped $pin_name
        puts [format "eco: hold at %s left, setup slack %.1f ps" $pin_name $setup]
        continue
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $hold_cell -net $net_name -load_pins [list $load] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold -net_name eco_hold_net
      incr fixed
    }
    incr added $fixed
    puts "eco: hold round $round, [llength $names] endpoints under $margin_ps ps at either corner, $fixed hold buffers"
    if {$fixed == 0} {
      break
    }
  }
  puts "eco: hold repair, $added hold buffers, [llength $skipped] endpoints left for lack of setup slack"
  return $added
}

# Give a buffer to every output port that shares its net with logic, as the flow's port
# buffering does. A port on a net of its own, from a buffer or a tie cell, is left as it is.
proc eco_buffer_ports {master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "OUTPUT"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 2} continue
    set name "[string map {[ _ ] {}} [$port getName]]_port_buffer"
    set inst [odb::dbInst_create $block $master $name]
    lassign [$port getFirstPinLocation] placed x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The net that keeps the logic must not keep the port's name (net_names.tcl)
    if {[$net getName] eq [$port getName]} {
      $net rename "[string map {[ _ ] {}} [$port getName]]_inner"
    }
    set port_net [odb::dbNet_create $block "${name}_net"]
    $port disconnect
    $port connect $port_net
    if {[$port getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $port_net
      [$inst findITerm Y] connect $net
    } else {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $port_net
    }
    puts "eco: [$port getName] shared its net with logic, port buffer $name added"
    incr added
  }
  puts "eco: $added port buffers added"
  return $added
}

# Pins that the detailed router reported without an access point, from the stage's log
proc eco_pins_without_access {log_file} {
  set pins {}
  if {![file exists $log_file]} {
    return $pins
  }
  set channel [open $log_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
      set name [string map {"\\" ""} $name]
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  close $channel
  return $pins
}

# Name and master of every cell, to find later which cells a round added or resized
proc eco_cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [[$inst getMaster] getName]
  }
  return $snapshot
}

# Cells added or resized since a snapshot
proc eco_cells_changed_since {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets on the pins of the given cells, by name
proc eco_signal_nets_of {insts} {
  set names [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

# Legalize the given cells with every other placed cell locked
proc eco_legalize {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Load pins of the named nets whose slew at the slow corner, on the parasitics in force, is over
# aim_ps, as database pin names; each is written to the report with its net and slew. A pin
# without a slew (a net held constant) is listed in the report as such and left.
proc eco_net_loads_over {net_names aim_ps report} {
  sta::find_delays
  set scene [sta::find_scene slow]
  set block [ord::get_db_block]
  set channel [open $report w]
  puts $channel "# Load pins over $aim_ps ps at the slow corner, on nets changed by the ECO round"
  set over {}
  set pins 0
  set no_slew 0
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      close $channel
      error "eco: no net $net_name"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {[llength $pin] != 1} {
        close $channel
        error "eco: the timer has no pin [$iterm getName]"
      }
      incr pins
      set worst ""
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set text [$vertex slew_scenes_string $edge [list $scene] max 0 6]
          if {[string is double -strict $text] && ($worst eq "" || $text > $worst)} {
            set worst $text
          }
        }
      }
      if {$worst eq ""} {
        puts $channel [format "%-70s %-50s no slew" [$iterm getName] $net_name]
        incr no_slew
      } elseif {$worst > $aim_ps} {
        puts $channel [format "%-70s %-50s %6.1f" [$iterm getName] $net_name $worst]
        lappend over [$iterm getName]
      }
    }
  }
  puts $channel "# [llength $over] of $pins load pins on [llength $net_names] nets over the aim, $no_slew without a slew"
  close $channel
  puts "eco: [llength $over] of $pins load pins on [llength $net_names] changed nets over $aim_ps ps at the slow corner, $no_slew without a slew"
  return $over
}
