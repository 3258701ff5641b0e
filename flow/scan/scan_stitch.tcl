# Scan chain stitching

source [file join [file dirname [info script]] scan_trace.tcl]

# Add a port buffer beside a scan port, as the flow gives every other port
proc scan_port_buffer { block port_name master } {
  set name [string map {[ _ ] ""} $port_name]_buffer
  set inst [odb::dbInst_create $block $master $name]
  lassign [[$block findBTerm $port_name] getFirstPinLocation] placed x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list [lindex [scan_signal_inputs $inst] 0] [scan_signal_output $inst]]
}

# Return the net that a scan input port reaches through its port buffer
proc scan_in_net { block port_name buffer_master } {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    utl::error FLW 7201 "scan_stitch: no port $port_name"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  while { [$net getITermCount] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    set output [scan_signal_output $inst]
    if { ![scan_is_buffer $inst] || $output == "NULL" || [$output getNet] == "NULL" } {
      break
    }
    set net [$output getNet]
  }
  if { $net == [$port getNet] && [$net getITermCount] == 0 && $buffer_master != "NULL" } {
    lassign [scan_port_buffer $block $port_name $buffer_master] input output
    $input connect $net
    set net [odb::dbNet_create $block "[[$input getInst] getName]_out"]
    $output connect $net
  }
  return $net
}

# Cut a scan output port from its tie cell and return the pin to drive
proc scan_out_load { block port_name buffer_master } {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 7202 "scan_stitch: no port or net for $port_name"
  }
  set load $port
  set net [$port getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 7203 "scan_stitch: $port_name has no driver"
    }
    set inst [$driver getInst]
    if { [scan_signal_inputs $inst] == {} } {
      break
    }
    if { ![scan_is_buffer $inst] || [$net getITermCount] + [$net getBTermCount] != 2 } {
      utl::error FLW 7204 "scan_stitch: $port_name is driven by [$inst getName], not by a tie"
    }
    set load [lindex [scan_signal_inputs $inst] 0]
    set net [$load getNet]
  }

  # Keep the port's own net and drive it from a new port buffer
  if { $load == $port && $buffer_master != "NULL" } {
    odb::dbInst_destroy $inst
    lassign [scan_port_buffer $block $port_name $buffer_master] input output
    $output connect $net
    return $input
  }

  $load disconnect
  if { [$net getITermCount] == 1 && [$net getBTermCount] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $load
}

# Order a group of flops as a U of snaked bands that starts and ends at one edge
# Each entry is {flops x y}. The band height minimizes the wire length for
# evenly spread flops (sqrt(3 / density)).
proc scan_order { flops start_north } {
  set by_x [lsort -real -index 1 $flops]
  set half [expr { ([llength $by_x] + 1) / 2 }]
  set order {}
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] \
    going_south [list $start_north [expr { !$start_north }]] {
    if { $part == {} } {
      continue
    }
    set xs [lmap flop $part { lindex $flop 1 }]
    set ys [lmap flop $part { lindex $flop 2 }]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set area [expr { max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
      * ($y_max - $y_min)) }]
    set band_height [expr { max(0.54, sqrt(3.0 * $area / [llength $part])) }]
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      if { $going_south } {
        set band [expr { int(($y_max - $y) / $band_height) }]
      } else {
        set band [expr { int(($y - $y_min) / $band_height) }]
      }
      set sweep [expr { $band % 2 ? -$x : $x }]
      lappend keyed [list $band $sweep $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# A flat netlist keeps only instance paths, so a synchronizer stage is taken to be a
# stage_<n>_q or q register directly inside an instance named *_sync. Return the
# synchronizer with its bit and the stage number, or nothing.
proc scan_sync_stage { inst } {
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp {^(.*_sync)[./](?:stage_(\d+)_q|q)(\[\d+\])?(\$|$)} $name -> sync stage bit] } {
    return {}
  }
  set module [$inst getModule]
  if { $module != "NULL" && $module != [[$inst getBlock] getTopModule]
       && ![regexp {^(sync_[23]ff|reset_sync)} [$module getName]] } {
    return {}
  }

  # The last stage takes the name of the output, q, so it is numbered after every other
  if { $stage == "" } {
    set stage 99
  }
  return [list $sync$bit $stage]
}

# Split units into strips of equal flop count, west to east. A synchronizer that would
# cross a cut waits for the next strip, and the flops behind it fill this one.
proc scan_strips { units count } {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }
  set strips {}
  set strip {}
  set waiting {}
  set filled 0
  foreach unit [lsort -real -index 1 $units] {
    set end [expr { ([llength $strips] + 1) * $total / $count }]
    set size [llength [lindex $unit 0]]
    if { $filled + $size > $end } {
      lappend waiting $unit
      continue
    }
    lappend strip $unit
    incr filled $size
    if { $filled == $end && [llength $strips] < $count - 1 } {
      lappend strips $strip
      set strip $waiting
      set waiting {}
      foreach unit $strip {
        incr filled [llength [lindex $unit 0]]
      }
    }
  }
  lappend strips [concat $strip $waiting]
  return $strips
}

proc scan_port_y { block port_name } {
  lassign [[$block findBTerm $port_name] getFirstPinLocation] placed x y
  return [expr { $placed ? $y : "" }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the scan ports like the other data inputs, if the flow buffered them. scan_enable is no
# guide: global_place_pre.tcl holds it at 0 during global placement, and the flow then leaves it
# unbuffered until the placement repair (pass-16, whose scan_out[0] to [2] met logic directly).
set buffer_master NULL
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  if {[regexp {^(scan_|test_mode$|core_clk$|hclk$)} [$port getName]]} continue
  set port_net [$port getNet]
  if {$port_net eq "NULL" || [$port_net getITermCount] != 1} continue
  set port_load [[lindex [$port_net getITerms] 0] getInst]
  if {[scan_is_buffer $port_load]} {
    set buffer_master [$port_load getMaster]
    break
  }
}

# Chains of each clock, in order of chain number
set chain_plan [dict create core_clk {0 14} hclk {15 15}]

# Collect the scan flops by clock, each a unit of its own or a synchronizer stage
set units [dict create]
set stages [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_root_port [$inst findITerm CLK]]
  if { ![dict exists $chain_plan $clock] } {
    utl::error FLW 7205 "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  set enable [scan_root_port [$inst findITerm SE]]
  if { $enable != "scan_enable" } {
    utl::error FLW 7206 "scan_stitch: SE of [$inst getName] comes from '$enable'"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set stage [scan_sync_stage $inst]
  if { $stage == {} } {
    dict lappend units $clock [list [list [list $inst $x $y]] $x $y]
  } else {
    dict lappend stages [list $clock [lindex $stage 0]] [list [lindex $stage 1] $inst $x $y]
  }
}

# Make each synchronizer one unit at the mean of its stages, in stage order
# A unit ends on its last stage, so no chain ends on a first stage, and the only scan
# input that a first stage drives is its second stage's.
dict for {key members} $stages {
  lassign $key clock sync
  set members [lsort -integer -index 0 $members]
  if { [lindex $members 0 0] == 1 && [llength $members] < 2 } {
    utl::error FLW 7208 "scan_stitch: synchronizer $sync has no second stage on $clock"
  }
  set flops [lmap member $members { lrange $member 1 end }]
  set x [expr { [tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops] }]
  set y [expr { [tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / [llength $flops] }]
  dict lappend units $clock [list $flops $x $y]
  puts "scan_stitch: $sync stitched as [join [lmap flop $flops { [lindex $flop 0] getName }] {, }]"
}

# Remove the temporary tie on the scan inputs
set tie_net [$block findNet scan_si_tie_lo]
if { $tie_net != "NULL" } {
  $tie_net setDoNotTouch 0
  foreach iterm [$tie_net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $tie_net
}

# Split each clock's flops into strips of equal count, west to east
set chains [dict create]
dict for {clock range} $chain_plan {
  lassign $range first last
  set count [expr { $last - $first + 1 }]
  set strips [scan_strips [dict get $units $clock] $count]
  if { [llength $strips] < $count || {} in $strips } {
    utl::error FLW 7207 "scan_stitch: too few $clock flops for $count chains"
  }
  for { set strip 0 } { $strip < $count } { incr strip } {
    set chain [expr { $first + $strip }]
    set group [lindex $strips $strip]

    # Start and end the chain at the edge of its ports
    set ys [lmap unit $group { lindex $unit 2 }]
    set middle [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
    set port_y [scan_port_y $block "scan_in\[$chain\]"]
    set start_north [expr { $port_y == "" || $port_y / double($dbu) >= $middle }]
    set order [concat {*}[lmap unit [scan_order $group $start_north] { lindex $unit 0 }]]
    dict set chains $chain [list $clock $order]
  }
}

# Stitch each chain from scan_in to scan_out
set list_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
set summary_file [file join $::env(RESULTS_DIR) scan_chains_summary.tsv]
set list_out [open $list_file w]
set summary_out [open $summary_file w]
puts $list_out "chain\tposition\tinstance\tclock"
puts $summary_out "chain\tclock\tlength\tparity\tscan_in\tscan_out"
puts "scan_stitch: chain  clock      length  parity  wire_um"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set source [scan_in_net $block "scan_in\[$chain\]" $buffer_master]
  set wire 0.0
  set previous {}
  set position 0
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set qn [$inst findITerm QN]
    set source [$qn getNet]
    if { $source == "NULL" } {
      set source [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $qn connect $source
    }
    if { $previous != {} } {
      set wire [expr { $wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    }
    set previous [list $x $y]
    puts $list_out "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }
  set load [scan_out_load $block "scan_out\[$chain\]" $buffer_master]
  $load connect $source

  # An SDFH shifts SI to QN inverted, so an odd chain inverts
  set length [llength $order]
  set parity [expr { $length % 2 }]
  puts $summary_out "$chain\t$clock\t$length\t$parity\tscan_in\[$chain\]\tscan_out\[$chain\]"
  puts [format "scan_stitch: %5d  %-9s %7d %7d %8.1f" $chain $clock $length $parity $wire]
}
close $list_out
close $summary_out
puts "scan_stitch: chain list in $list_file"
