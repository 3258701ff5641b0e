# Clock regions, gate clones and trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set clock_buffers [exec cat $::env(FLOW_TECH_DIR)/clock_buffers.txt]
set branch_cell [lindex $clock_buffers end]
set trunk_cell [lindex $clock_buffers end]

# Find the macro row's edges, west to east
set edges {}
set row_y0 $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set row_y0 [expr {min($row_y0, [$box yMin] / double($dbu))}]
}
set edges [lsort -real -index 0 $edges]
if {[llength $edges] != 8} {
  error "cts: expected 8 macros in the row, found [llength $edges]"
}

# Name the regions beside the macros and the band below them
set ::cts_regions [dict create \
  west [list $core_x0 $row_y0 [lindex $edges 0 0] $core_y1] \
  ch0  [list [lindex $edges 0 1] $row_y0 [lindex $edges 1 0] $core_y1] \
  ch1  [list [lindex $edges 2 1] $row_y0 [lindex $edges 3 0] $core_y1] \
  gap  [list [lindex $edges 3 1] $row_y0 [lindex $edges 4 0] $core_y1] \
  ch2  [list [lindex $edges 4 1] $row_y0 [lindex $edges 5 0] $core_y1] \
  ch3  [list [lindex $edges 6 1] $row_y0 [lindex $edges 7 0] $core_y1] \
  east [list [lindex $edges 7 1] $row_y0 $core_x1 $core_y1] \
  band [list $core_x0 $core_y0 $core_x1 $row_y0]]
dict for {name box} $::cts_regions {
  lassign $box x0 y0 x1 y1
  puts [format "cts: region %-4s x %.1f to %.1f, y %.1f to %.1f um" $name $x0 $x1 $y0 $y1]
}

# Region of a point, or the nearest region where the point lies in a halo between macros
proc region_of {x y} {
  set best ""
  set best_distance 0
  dict for {name box} $::cts_regions {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inst_region {inst} {
  return [region_of {*}[inst_centre $inst]]
}

# Keep a point inside a region, a margin away from its edges
proc clamp_to_region {region x y margin} {
  lassign [dict get $::cts_regions $region] x0 y0 x1 y1
  set x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
  set y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
  return [list $x $y]
}

proc place_inst {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Split a list of instance pins into groups by single linkage: two pins whose centres lie at most
# reach um apart (Manhattan) fall into one group. Largest group first.
proc split_by_reach {iterms reach} {
  set count [llength $iterms]
  set points [lmap iterm $iterms {inst_centre [$iterm getInst]}]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  set keyed {}
  for {set i 0} {$i < $count} {incr i} {
    lappend keyed [list $i [lindex $points $i 0]]
  }
  set order [lsort -real -index 1 $keyed]
  set root {apply {{parent i} {
    while {[lindex $parent $i] != $i} {
      set i [lindex $parent $i]
    }
    return $i
  }}}
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $order $a] i x_i
    lassign [lindex $points $i] px py
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $order $b] j x_j
      if {$x_j - $x_i > $reach} break
      lassign [lindex $points $j] qx qy
      if {abs($px - $qx) + abs($py - $qy) <= $reach} {
        set root_i [{*}$root $parent $i]
        set root_j [{*}$root $parent $j]
        if {$root_i != $root_j} {
          lset parent $root_i $root_j
        }
      }
    }
  }
  set groups [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [{*}$root $parent $i] [lindex $iterms $i]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
}

# Clone each clock gate whose registers lie in more than one region, one clone a region. The
# clones share the gate's enable and test enable, so the gated clocks stay equal. With
# CTS_GATE_REACH set above 0 (um), a gate is cloned again within a region for each group of its
# registers more than that far from the rest. It is unset, so no gate splits within a region:
# on pass-16's placement bank 0's read gate has 258 data registers at x = 42 to 79 um and its 12
# sideband registers (slot, beat, error) at x = 130 to 151 um, all in the band, and those
# sideband registers were the latest in the tree, 158.9 ps over the mean, which sets the
# balance for every branch. In trial t3 (the tree stage on that placement with a reach of 30 um,
# which split that gate and the ingress gate) the mean arrival at SS fell from 659.7 to 596.1 ps
# and the allocation path's clock skew by 26 ps, but the tree stage's repair left that path
# 47 ps longer (one more hold buffer and a rebuffer on its stem), and the stage's margin fell
# from +53.4 to +33.1 ps.
set gate_reach 0.0
if {[env_var_exists_and_non_empty CTS_GATE_REACH]} {
  set gate_reach $::env(CTS_GATE_REACH)
}
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set by_region [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend by_region [inst_region [$iterm getInst]] $iterm
  }
  set regions [lsort -command {apply {{a b} {
    upvar by_region by_region
    expr {[llength [dict get $by_region $b]] - [llength [dict get $by_region $a]]}
  }}} [dict keys $by_region]]
  foreach region $regions {
    if {$gate_reach > 0} {
      set groups [split_by_reach [dict get $by_region $region] $gate_reach]
    } else {
      set groups [list [dict get $by_region $region]]
    }
    for {set k 0} {$k < [llength $groups]} {incr k} {
      set loads [lindex $groups $k]
      set suffix [expr {$k == 0 ? $region : "${region}_$k"}]
      if {$region eq [lindex $regions 0] && $k == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$suffix"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        incr clones
        puts [format "cts: %s clones %s for %d registers in %s" [$gate getName] [$inst getName] [llength $loads] $region]
      }

      # Put the gate among its registers
      set x_sum 0.0
      set y_sum 0.0
      foreach load $loads {
        lassign [inst_centre [$load getInst]] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set location [clamp_to_region $region [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}] 1.0]
      place_inst $gate {*}$location
    }
  }
}
puts "cts: cloned $clones clock gates"

# Sort the root's loads into regions. A clock gate belongs to the region of its registers.
proc load_region {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        return [inst_region [$load getInst]]
      }
    }
  }
  return [inst_region $inst]
}

proc insert_clock_buffer {cell net_name loads location name} {
  insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap iterm $loads {get_pins [$iterm getName]}] \
    -location $location -buffer_name $name -net_name ${name}_net
  # Give the buffer and its net the exact names, since insert_buffer appends a number
  set net [[lindex $loads 0] getNet]
  set buffer [[$net getFirstOutput] getInst]
  if {![string match ${name}* [$buffer getName]]} {
    error "cts: insert_buffer made no $name"
  }
  $buffer rename $name
  $net rename ${name}_net
  lassign $location x y
  dict set ::cts_plan $name [list $x $y]
  # Mark the buffer as part of the netlist, or the tree builder takes the net for one it has built
  $buffer setSourceType NETLIST
  return $buffer
}

proc iterms_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Keep each trunk and branch buffer's planned place, since the tree builder moves the driver of
# each net that it is given to the middle of that net's loads
set ::cts_plan [dict create]
proc restore_clock_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  dict for {name location} $::cts_plan {
    set inst [$block findInst $name]
    lassign $location x y
    lassign [$inst getLocation] old_x old_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set new_x [expr {round($x * $dbu - $width / 2.0)}]
    set new_y [expr {round($y * $dbu - $height / 2.0)}]
    if {abs($new_x - $old_x) + abs($new_y - $old_y) > 5 * $dbu} {
      incr moved
    }
    $inst setLocation $new_x $new_y
  }
  puts "cts: put [dict size $::cts_plan] trunk and branch buffers back in their planned places, $moved of them over 5 um away"
}

# Feed points on the band's top edge, under each region's mouth
set mouth_y [expr {$row_y0 - 2.0}]
set branch_y [expr {$row_y0 + 2.0}]
set ::cts_tree_nets {}

foreach clock_port {core_clk hclk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  lassign [[$block findBTerm $clock_port] getFirstPinLocation] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]

  set by_region [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend by_region [load_region $iterm] $iterm
  }

  # Only core_clk has a trunk. hclk's logic lies in the band below the west column, and a load
  # elsewhere or east of the column would send its root's net across the macros.
  if {$clock_port ne "core_clk"} {
    if {[dict size $by_region] > 1} {
      error "cts: $clock_port has loads in [join [dict keys $by_region] {, }], not in one region"
    }
    foreach iterm [lindex [dict values $by_region] 0] {
      lassign [inst_centre [$iterm getInst]] x y
      if {$x > [lindex $edges 0 0]} {
        error [format "cts: %s load %s at x = %.1f um lies east of the west column" $clock_port [$iterm getName] $x]
      }
    }
  }

  # Put a root buffer beside the clock pin, so that the port net stays short
  set root_location [clamp_to_region [region_of $pin_x $pin_y] $pin_x [expr {$pin_y - 2.0}] 2.0]
  set root ${clock_port}_root

  # A clock whose loads lie in one region gets a feed buffer among them, and a repeater at least
  # every 60 um between it and the root. hclk's root stands at the top of the west column and
  # its loads about 90 um below, and unrepeated that net would be about 100 ps at SS.
  if {[dict size $by_region] == 1} {
    set region [lindex [dict keys $by_region] 0]
    set loads [lindex [dict values $by_region] 0]
    set x_sum 0.0
    set y_sum 0.0
    foreach load $loads {
      lassign [inst_centre [$load getInst]] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    lassign [clamp_to_region $region [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}] 2.0] centre_x centre_y
    lassign $root_location root_x root_y
    set distance [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
    set segments [expr {max(1, int(ceil($distance / 60.0)))}]
    if {$segments == 1} {
      insert_clock_buffer $trunk_cell $clock_port $loads $root_location $root
      lappend ::cts_tree_nets ${root}_net
      puts [format "cts: %s at (%.1f, %.1f) drives the %d clock pins of %s" $root {*}$root_location [llength $loads] $region]
      continue
    }
    set feed ${clock_port}_feed
    insert_clock_buffer $branch_cell $clock_port $loads [list $centre_x $centre_y] $feed
    lappend ::cts_tree_nets ${feed}_net
    puts [format "cts: %s at (%.1f, %.1f) drives the %d clock pins of %s" $feed $centre_x $centre_y [llength $loads] $region]
    set next $feed
    for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
      set fraction [expr {double($k) / $segments}]
      set location [list [expr {$root_x + $fraction * ($centre_x - $root_x)}] [expr {$root_y + $fraction * ($centre_y - $root_y)}]]
      set repeater ${clock_port}_repeater_$k
      insert_clock_buffer $trunk_cell $clock_port [iterms_of $next] $location $repeater
      puts [format "cts: %s at (%.1f, %.1f) drives %s" $repeater {*}$location $next]
      set next $repeater
    }
    insert_clock_buffer $trunk_cell $clock_port [iterms_of $next] $root_location $root
    puts [format "cts: %s at (%.1f, %.1f), %.1f um from the %s pin, drives %s over %.1f um in %d segments" $root {*}$root_location \
      [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}] $clock_port $next $distance $segments]
    continue
  }

  # Give each region a branch buffer. Beside the macros it stands at the region's south
  # end, so that no clock net crosses a macro. In the gap and the band it stands among its loads.
  set branches [dict create]
  dict for {region loads} $by_region {
    lassign [dict get $::cts_regions $region] x0 y0 x1 y1
    if {$region in {gap band}} {
      set x_sum 0.0
      set y_sum 0.0
      foreach load $loads {
        lassign [inst_centre [$load getInst]] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set location [clamp_to_region $region [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}] 2.0]
    } else {
      set location [list [expr {($x0 + $x1) / 2.0}] $branch_y]
    }
    set name ${clock_port}_${region}_branch
    insert_clock_buffer $branch_cell $clock_port $loads $location $name
    dict set branches $region $name
    lappend ::cts_tree_nets ${name}_net
    puts [format "cts: %s drives %d clock pins of %s from (%.1f, %.1f)" $name [llength $loads] $region {*}$location]
  }

  set root_loads [concat {*}[lmap name [dict values $branches] {iterms_of $name}]]
  insert_clock_buffer $trunk_cell $clock_port $root_loads $root_location $root
  puts [format "cts: %s at (%.1f, %.1f), %.1f um from the %s pin" $root {*}$root_location \
    [expr {abs([lindex $root_location 0] - $pin_x) + abs([lindex $root_location 1] - $pin_y)}] $clock_port]

  # Run the trunk from the root down the gap's east side to the band's top edge, at the middle of
  # the row, then west and east along that edge. A repeater stands under each region's mouth,
  # with more between them so that none is over 65 um from the next, and each branch buffer
  # beside the macros hangs on the repeater under its mouth, so that its feed rises straight into
  # its region. The gap's and the band's branches hang on the repeater at the middle, which keeps
  # the gap, with half the registers, from being clocked far ahead of the rest.
  set gap_box [dict get $::cts_regions gap]
  set centre_x [expr {([lindex $edges 0 0] + [lindex $edges 7 1]) / 2.0}]
  set stem_x [expr {[lindex $gap_box 2] - 3.0}]
  set spacing 60.0
  set trunk {}
  set stem_length [expr {abs([lindex $root_location 0] - $stem_x) + abs([lindex $root_location 1] - $mouth_y) + abs($stem_x - $centre_x)}]
  set stem_count [expr {max(1, int(ceil($stem_length / $spacing)) - 1)}]
  for {set i 1} {$i <= $stem_count} {incr i} {
    set fraction [expr {double($i) / ($stem_count + 1)}]
    set y [expr {[lindex $root_location 1] + $fraction * ($mouth_y - [lindex $root_location 1])}]
    lappend trunk [list stem$i $stem_x $y]
  }
  lappend trunk [list centre $centre_x $mouth_y]

  # Place the repeaters under the mouths, outwards from the middle
  set mouths [dict create]
  dict for {region name} $branches {
    if {$region in {gap band}} continue
    lassign [dict get $::cts_regions $region] x0 y0 x1 y1
    dict set mouths $region [expr {($x0 + $x1) / 2.0}]
  }
  set hang [dict create]
  foreach side {west east} {
    set sign [expr {$side eq "west" ? -1 : 1}]
    set regions [lsort -real -command [list apply {{sign a b} {
      expr {$sign * ($a - $b) > 0 ? 1 : ($sign * ($a - $b) < 0 ? -1 : 0)}
    }} $sign] [lmap region [dict keys $mouths] {expr {$sign * ([dict get $mouths $region] - $centre_x) > 0 ? [dict get $mouths $region] : [continue]}}]]
    set ${side}_taps {}
    set last $centre_x
    foreach mouth $regions {
      set fillers [expr {int(ceil(abs($mouth - $last) / 65.0)) - 1}]
      for {set k 1} {$k <= $fillers} {incr k} {
        lappend ${side}_taps [expr {$last + ($mouth - $last) * $k / ($fillers + 1.0)}]
      }
      lappend ${side}_taps $mouth
      set last $mouth
      dict for {region x} $mouths {
        if {$x == $mouth} {
          dict lappend hang $side[llength [set ${side}_taps]] [dict get $branches $region]
        }
      }
    }
  }
  foreach region {gap band} {
    if {[dict exists $branches $region]} {
      dict lappend hang centre [dict get $branches $region]
    }
  }

  # Insert the repeaters from the far ends towards the root. Each drives the branches that hang
  # on it and the next repeater out, all of which sit on the root's net until then.
  proc trunk_buffer {clock_port root tap location hang outer} {
    set loads {}
    if {[dict exists $hang $tap]} {
      foreach name [dict get $hang $tap] {
        lappend loads {*}[iterms_of $name]
      }
    }
    foreach name $outer {
      lappend loads {*}[iterms_of $name]
    }
    if {![llength $loads]} {
      return ""
    }
    set name ${clock_port}_trunk_$tap
    insert_clock_buffer $::trunk_cell ${root}_net $loads $location $name
    puts [format "cts: %s at (%.1f, %.1f) drives %d pins" $name {*}$location [llength $loads]]
    return $name
  }
  set ::trunk_cell $trunk_cell
  set inner {}
  foreach side {west east} {
    set outer {}
    for {set index [llength [set ${side}_taps]]} {$index >= 1} {incr index -1} {
      set x [lindex [set ${side}_taps] [expr {$index - 1}]]
      set made [trunk_buffer $clock_port $root $side$index [list $x $mouth_y] $hang $outer]
      if {$made ne ""} {
        set outer [list $made]
      }
    }
    lappend inner {*}$outer
  }
  set outer [list [trunk_buffer $clock_port $root centre [list $centre_x $mouth_y] $hang $inner]]
  for {set i $stem_count} {$i >= 1} {incr i -1} {
    lassign [lindex $trunk [expr {$i - 1}]] tap x y
    set outer [list [trunk_buffer $clock_port $root $tap [list $x $y] $hang $outer]]
  }
}

# Build the tree below the branches and below every clock gate, and leave the trunk as placed
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ::cts_tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Hand the names over as plain words. A Tcl list would brace the escaped names.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $::cts_tree_nets { }]}"
puts "cts: the tree builder gets [llength $::cts_tree_nets] nets"
