# Bump feed points for static IR

read_db $::env(FLOW_RESULTS)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Microbumps on a 40 um grid, VDD and VSS in a checkerboard, each a 16 um square pad
set bump_pitch 40.0
set bump_offset 20.0
set pad 16.0
set point_step 2.0

# Collect each supply's M9 straps
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bumps: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "bumps: $net_name has [llength [dict get $straps $net_name]] M9 straps"
}

# Take the strap segments under each pad, at points along their centre lines
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
for {set column 0} {$bump_offset + $column * $bump_pitch < $die_x1} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch < $die_y1} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    set pad_x0 [expr {round(($x - $pad / 2) * $dbu)}]
    set pad_x1 [expr {round(($x + $pad / 2) * $dbu)}]
    set pad_y0 [expr {round(($y - $pad / 2) * $dbu)}]
    set pad_y1 [expr {round(($y + $pad / 2) * $dbu)}]
    set points 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$x1 <= $pad_x0 || $x0 >= $pad_x1 || $y1 <= $pad_y0 || $y0 >= $pad_y1} continue
      set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
      set from [expr {max($y0, $pad_y0) / double($dbu)}]
      set to [expr {min($y1, $pad_y1) / double($dbu)}]
      for {set along $from} {$along <= $to + 1e-6} {set along [expr {$along + $point_step}]} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre $along]
        incr points
      }
    }
    if {$points == 0} {
      error "bumps: the $net_name bump at $x $y um covers no $net_name strap"
    }
    dict incr bumps $net_name
  }
}

# Write them as a table for the signoff configuration
set path $::env(FLOW_BUILD)/power_sources.toml
set channel [open $path w]
puts $channel "# Written by flow/bumps.tcl from 2_floorplan.odb: M9 strap points under each bump pad"
puts $channel {[power]}
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \["
  puts $channel "  [join [dict get $sources $net_name] ",\n  "],"
  puts $channel "\]"
  puts "bumps: $net_name [dict get $bumps $net_name] bumps, [llength [dict get $sources $net_name]] points"
}
close $channel
puts "bumps: wrote $path"
