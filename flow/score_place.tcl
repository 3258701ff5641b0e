# Score feedthrough registers

# Put each bit's registers in the row of its pins: stages 1 and 2 in the west column beside
# score_in, stage 3 in the east column beside score_out. In the west column every group has a
# free group's width beside it, because each input takes about five hold buffers after the
# tree. Packed side by side, the strip reached 95% density and the global route overflowed. Global placement spreads them along
# the bus into the crossbar band. The buffers and inverters that lead into and out of each
# register go with it, so that only the stage 2 to stage 3 wire crosses the block. Detailed
# placement legalizes these positions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set row_height 0.27
set group_width 2.16

# Follow a net through cells of one signal input and one signal output
proc signal_terms {inst io} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getIoType] eq $io} {
      lappend terms $iterm
    }
  }
  return $terms
}
proc is_repeater {inst} {
  if {[[$inst getMaster] isBlock] || [string match *DFF* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}]
}
proc repeaters_before {inst} {
  set found {}
  while {1} {
    set net [[lindex [signal_terms $inst INPUT] 0] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $found
    }
    lappend found $driver
    set inst $driver
  }
}
proc repeaters_after {inst} {
  set found {}
  while {1} {
    set net [[lindex [signal_terms $inst OUTPUT] 0] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![is_repeater [lindex $loads 0]]} {
      return $found
    }
    set inst [lindex $loads 0]
    lappend found $inst
  }
}

# Place a register with its repeaters to its right
proc place_group {insts x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $insts {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
  }
}

# Spread the bus's crossing by height. Over the macros M6 is the only east-west layer, and the
# bank write data cross there at the height of the SRAMs' wd_in pins, so fewer score bits cross
# in that band and more above and below it, for the same M6 demand at every height. Stages 2
# and 3 sit at the crossing height, and the wires turn to the pins' heights inside the columns.
set pin_heights {}
foreach bterm [$block getBTerms] {
  if {![regexp {^score_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pin_heights [list $bit [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
}
set pin_heights [lsort -real -index 1 $pin_heights]
set bits [llength $pin_heights]
set bus_y0 [lindex $pin_heights 0 1]
set bus_y1 [lindex $pin_heights end 1]
set band_y0 ""
set band_y1 ""
set macro_bits 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_bits 0
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
    incr macro_bits
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y / double($dbu)}]
    if {$band_y0 eq "" || $y < $band_y0} { set band_y0 $y }
    if {$band_y1 eq "" || $y > $band_y1} { set band_y1 $y }
  }
}
if {$band_y0 eq ""} {
  error "score: no SRAM write data pins found"
}

# A beat is written into the two macros of a bank
set write_bits [expr {2 * $macro_bits}]
set band_height [expr {$band_y1 - $band_y0}]
set outside_height [expr {$bus_y1 - $bus_y0 - $band_height}]
set band_density [expr {($bits - double($write_bits) * $outside_height / $band_height) / ($bus_y1 - $bus_y0)}]
set outside_density [expr {$band_density + double($write_bits) / $band_height}]
set below [expr {int(round(($band_y0 - $bus_y0) * $outside_density))}]
set inside [expr {int(round($band_height * $band_density))}]
set crossing [dict create]
foreach entry $pin_heights {
  set rank [dict size $crossing]
  if {$rank < $below} {
    set y [expr {$bus_y0 + ($rank + 0.5) / $outside_density}]
  } elseif {$rank < $below + $inside} {
    set y [expr {$band_y0 + ($rank - $below + 0.5) / $band_density}]
  } else {
    set y [expr {$band_y1 + ($rank - $below - $inside + 0.5) / $outside_density}]
  }
  dict set crossing [lindex $entry 0] $y
}
puts [format "score: %d bits cross at %.2f a um below %.1f um, %.2f a um up to %.1f um beside the write data, %.2f a um above" \
  $bits $outside_density $band_y0 $band_density $band_y1 $outside_density]

# Synthesis names the third stage after score_out, so every other register of u_score is stage 3
set moved [dict create 1 0 2 0 3 0]
set repeaters [dict create 1 0 2 0 3 0]
foreach inst [$block getInsts] {
  if {![regexp {^u_score\.([a-z_0-9]+)\\?\[(\d+)\\?\]} [$inst getName] -> register bit]} continue
  set stage 3
  regexp {^stage_([12])_q$} $register -> stage
  set side [expr {$stage == 3 ? "out" : "in"}]
  set bterm [$block findBTerm "score_$side\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "score: no port score_$side\[$bit\] for [$inst getName]"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {$stage != 1} {
    set pin_y [dict get $crossing $bit]
  }
  set y [expr {$core_y0 + $row_height * round(($pin_y - $core_y0 - $row_height / 2) / $row_height)}]

  # Stages 1 and 2 take the cells before them, stage 2 also the first cell of the long wire,
  # stage 3 the cells between it and score_out
  switch $stage {
    1 { set group [concat [repeaters_before $inst] [list $inst]] }
    2 { set group [concat [repeaters_before $inst] [list $inst] [lrange [repeaters_after $inst] 0 0]] }
    3 { set group [concat [list $inst] [repeaters_after $inst]] }
  }
  if {$stage == 3} {
    set x [expr {$core_x1 - 1.08 - $group_width * (1 + $bit % 2)}]
  } else {
    set x [expr {$core_x0 + 1.08 + $group_width * (1 + 2 * (2 * ($stage - 1) + $bit % 2))}]
  }
  place_group $group $x $y
  dict incr moved $stage
  dict incr repeaters $stage [expr {[llength $group] - 1}]
}
dict for {stage count} $moved {
  puts "score: $count stage $stage registers placed in the columns, with [dict get $repeaters $stage] buffers and inverters"
  if {$count == 0} {
    error "score: found no stage $stage register"
  }
}
