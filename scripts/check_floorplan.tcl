# Floorplan and scan check

# The figures below are the specification's, typed in here so that the check does not read
# them back from the flow that it checks.
set utilization_target 0.46
set utilization_tolerance 0.01
set channel_um 10.0
set channel_tolerance_um 0.5
set halo_min_um 1.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set south_layers {M5 M7}
set core_chains 15
set hclk_chain 15

set results $::env(FLOW_RESULTS)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "floorplan-check: FAIL $message"
}

proc pass {message} {
  puts "floorplan-check: ok   $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Read the placed database
if {![info exists ::env(FLOW_PLACED)]} {
  puts "floorplan-check: FAIL FLOW_PLACED names no placed database"
  exit 1
}
set placed $::env(FLOW_PLACED)
foreach file [list $results/1_synth.odb $placed $results/scan_chains.tsv] {
  if {![file exists $file]} {
    puts "floorplan-check: FAIL missing $file"
    exit 1
  }
}
read_db $placed
puts "floorplan-check: checking $placed"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
puts [format "floorplan-check: die %.2f x %.2f um, core %.2f x %.2f um" $die_w $die_h [um [$core dx]] [um [$core dy]]]

# Check the outline: a 2:1 rectangle, long edges north and south
if {abs($die_w / $die_h - 2.0) <= 0.02} {
  pass [format "outline is 2:1 (%.3f), long edges north and south" [expr {$die_w / $die_h}]]
} else {
  fail [format "outline ratio %.3f is not 2:1 with the long edges north and south" [expr {$die_w / $die_h}]]
}

# Check the starting utilization on the synthesized netlist
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $results/1_synth.odb
set start_block [[$start_db getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_utilization [expr {$start_area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($start_utilization - $utilization_target) <= $utilization_tolerance} {
  pass [format "starting utilization %.1f%% (cells and macros of the synthesized netlist)" [expr {100 * $start_utilization}]]
} else {
  fail [format "starting utilization %.1f%%, the specification's is %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $utilization_target}]]
}

# Find the macros of each bank
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_(low|high)\.u_macro$} [$inst getName] -> bank half]} {
    fail "macro [$inst getName] belongs to no bank"
    continue
  }
  lappend macros [list $bank $half $inst]
}
if {[llength $macros] == 8} {
  pass "8 macros in 4 banks"
} else {
  fail "[llength $macros] macros, the plan has 8"
}

# Check the macro row: flush north, pins facing each bank's channel, banks west to east
set core_top [$core yMax]
set previous_x -1
foreach entry [lsort -command {apply {{a b} {
  expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [string compare [lindex $b 1] [lindex $a 1]]}
}}} $macros] {
  lassign $entry bank half inst
  set box [$inst getBBox]
  set name "bank $bank $half"
  if {[$box yMax] != $core_top} {
    fail "$name is not flush with the north core edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  set expected [expr {$half eq "low" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], its pins must face the channel ($expected)"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_min_um || [um [$halo xMax]] < $halo_min_um} {
    fail "$name has no halo of $halo_min_um um"
  }
  if {[$box xMin] <= $previous_x} {
    fail "$name is out of order from west to east"
  }
  set previous_x [$box xMin]
  dict set row $bank $half $box
}
foreach bank {0 1 2 3} {
  if {![dict exists $row $bank low] || ![dict exists $row $bank high]} continue
  set channel [um [expr {[[dict get $row $bank high] xMin] - [[dict get $row $bank low] xMax]}]]
  if {abs($channel - $channel_um) <= $channel_tolerance_um} {
    pass [format "bank %d channel %.2f um" $bank $channel]
  } else {
    fail [format "bank %d channel %.2f um, the plan has %.1f" $bank $channel $channel_um]
  }
}

# Check the keep-outs: no standard cell inside a macro or its halo
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach entry $macros {
    set macro [lindex $entry 2]
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no standard cell in a macro keep-out"
} else {
  fail "$intruders standard cells inside macro keep-outs"
}

# Check the pin sides and layers
set west_end [expr {[lindex [lsort -integer [lmap entry $macros {[[lindex $entry 2] getBBox] xMin}]] 0]}]
set eighth [expr {[$die dx] / 8.0}]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" : $x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : "inside"}]
  set wanted ""
  set layers $signal_layers
  if {[regexp {^egress(\d)_} $name -> port]} {
    set wanted south
    set layers $south_layers
    if {$x < $port * $eighth || $x > ($port + 1) * $eighth} {
      fail "port $name lies outside the eighth of port $port"
      incr misplaced
    }
  } elseif {[regexp {^(m_axi_|desc_)} $name] || $name in {core_clk core_rst_n}} {
    set wanted north
  } elseif {[regexp {^(h[a-z]+|scan_|test_mode)} $name]} {
    set wanted north
    if {$x >= $west_end} {
      fail "port $name is not in the north-west corner"
      incr misplaced
    }
  } elseif {[regexp {^score_in\[} $name]} {
    set wanted west
  } elseif {[regexp {^score_out\[} $name]} {
    set wanted east
  }
  if {$wanted eq ""} {
    fail "port $name belongs to no interface"
    incr misplaced
  } elseif {$side ne $wanted} {
    fail "port $name is on the $side edge, its interface is on the $wanted edge"
    incr misplaced
  }
  if {$layer ni $layers} {
    fail "port $name is on $layer, not on [join $layers {, }]"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] ports on their sides and layers"
}

# Check the routing layers of the flow's settings
set config [open $::env(FLOW_DIR)/config.mk]
set settings [read $config]
close $config
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export\\s+$variable\\s*=\\s*(\\S+)" $settings -> value]} {
    fail "flow/config.mk sets no $variable"
  } elseif {$value ne $wanted} {
    fail "$variable is $value, not $wanted"
  } else {
    pass "$variable is $wanted"
  }
}

# Trace a clock pin back to its port, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Follow a net through buffers and inverters to the scan inputs or ports that it reaches
proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Check every chain: one clock, scan_in to scan_out, never ending on a synchronizer's first stage
set scanned 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan input"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  set ended 0
  while {$length <= 20000} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      set ended 1
      break
    }
    incr length
    set last $object
    set root [clock_root [$object findITerm CLK]]
    dict set clocks $root 1
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain breaks at [$object getName]"
      break
    }
  }
  if {!$ended} continue
  set wanted [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
  if {[dict keys $clocks] ne [list $wanted]} {
    fail "chain $chain runs on [join [dict keys $clocks] {, }], not on $wanted alone"
  }
  if {[regexp {_sync\.stage_1_q|reset_sync} [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  incr scanned $length
  lappend lengths $length
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master] && ![regexp {^DFFASR} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $lengths] == 16 && $scanned == $scan_flops && ![llength $plain_flops]} {
  pass "16 chains hold all $scan_flops scan flops, lengths [join [lsort -integer -unique $lengths] {, }]"
} else {
  fail "chains hold $scanned of $scan_flops scan flops, [llength $plain_flops] flops are not scan flops"
}

# Follow a net forward and return the pins it reaches other than the D and SI of one flop.
# A gate is followed only while its output stays on that flop's D path.
proc stray_loads {net flop} {
  set stray {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend stray "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$inst eq $flop && $pin in {D SI}} continue
      set outputs [lmap out [$inst getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? [$out getNet] : [continue]}}]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || ![llength $outputs]} {
        lappend stray "[$inst getName]/$pin"
      } else {
        lappend pending {*}$outputs
      }
    }
  }
  return $stray
}

# Name the stages of every synchronizer by instance, bit and register
set sync_stages [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*_sync[./])(stage_\d+_q|q)(\[\d+\])?(\$|$)} $name -> sync register bit]} {
    dict set sync_stages "$sync$register$bit" $inst
  }
}

# Check that each first stage drives its own second stage alone
set first_stages 0
set bad_stages 0
dict for {key inst} $sync_stages {
  if {![regexp {^(.*[./])stage_1_q(\[\d+\])?$} $key -> sync bit]} continue
  incr first_stages
  set second ""
  foreach register {stage_2_q q} {
    if {[dict exists $sync_stages "$sync$register$bit"]} {
      set second [dict get $sync_stages "$sync$register$bit"]
      break
    }
  }
  set output [$inst findITerm QN]
  set problem ""
  if {$second eq ""} {
    set problem "has no second stage"
  } elseif {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set problem "has no QN net"
  } elseif {[llength [set stray [stray_loads [$output getNet] $second]]]} {
    set shown [lrange $stray 0 4]
    if {[llength $stray] > 5} {
      lappend shown "[expr {[llength $stray] - 5}] more"
    }
    set problem "drives [join $shown {, }] beside its second stage [$second getName]"
  }
  if {$problem ne ""} {
    fail "synchronizer first stage [$inst getName] $problem"
    incr bad_stages
  }
}
if {$first_stages == 0} {
  fail "no synchronizer first stage found"
} elseif {$bad_stages == 0} {
  pass "$first_stages synchronizer first stages drive their own second stages alone"
}

if {$failures} {
  puts "floorplan-check: FAIL ($failures problems)"
  exit 1
}
puts "floorplan-check: PASS"
