# AHB block placement

# Move the hclk logic, as global placement left it, into the band below the west column. Global
# placement puts it at the column's top, beside the AHB pins, where score_place.tcl then puts the
# score stages and the tree their stems' hold buffers. That corner was 95% full after the tree,
# and the detailed route stalled there (pass-5). The band below the column is empty, and the
# logic keeps its shape, shifted down as one piece.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set row_x0 ""
set row_y0 ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$row_x0 eq "" || [$box xMin] < $row_x0} { set row_x0 [$box xMin] }
  if {$row_y0 eq "" || [$box yMin] < $row_y0} { set row_y0 [$box yMin] }
  set halo [[$inst getHalo] yMin]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the hclk registers and clock gates, then the logic that feeds their data and enable pins
# and the AHB outputs. Scan enable and test mode, which fan out over the whole block, stay.
# The core side of the register block stays, since its counters take events from the whole block.
set hclk_net [[$block findBTerm hclk] getNet]
set registers {}
foreach iterm [$hclk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  lappend registers $inst
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    foreach load [[$gated getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend registers [$load getInst]
      }
    }
  }
}
set registers [lsort -unique $registers]
set data_pins {}
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D ENA} && [$iterm getNet] ne "NULL"} {
      lappend data_pins [get_pins [$iterm getName]]
    }
  }
}
set logic [dict create]
foreach inst $registers {
  dict set logic [$inst getName] $inst
}
set fanin [get_fanin -to [concat $data_pins [get_ports {hrdata* hreadyout hresp}]] -only_cells -flat]
foreach cell $fanin {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [dict exists $logic [$inst getName]] || [[$inst getMaster] isSequential]} continue
  dict set logic [$inst getName] $inst
}

# Keep out any cell that also drives logic outside the set, such as the core reset's buffers
# ahead of the hclk synchronizer that reports the core reset
set register_names [lmap inst $registers {$inst getName}]
while {1} {
  set dropped 0
  dict for {name inst} $logic {
    if {$name in $register_names} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $logic [[$load getInst] getName]]} {
          dict unset logic $name
          incr dropped
          break
        }
      }
      if {![dict exists $logic $name]} break
    }
  }
  if {!$dropped} break
}

# Take the part of it whose centre lies in the west column
set moving {}
set top 0
foreach inst [dict values $logic] {
  lassign [centre_of $inst] x y
  if {$x > $row_x0 || $y < $row_y0} continue
  lappend moving $inst
  set top [expr {max($top, [[$inst getBBox] yMax])}]
}
if {![llength $moving]} {
  error "ahb: found no hclk logic in the west column"
}

# Shift it down by whole row pairs until its top lies a row below the halo under the macros
set row [expr {round(0.27 * $dbu)}]
set shift [expr {$top - ($row_y0 - $halo - $row)}]
set shift [expr {2 * $row * int(ceil($shift / double(2 * $row)))}]
set area 0.0
set bottom $top
foreach inst $moving {
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y - $shift}]
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
}
puts [format "ahb: %d of the %d hclk logic cells (%.1f um2) moved %.2f um down, from the west column to the band below it" \
  [llength $moving] [dict size $logic] $area [expr {$shift / double($dbu)}]]
puts [format "ahb: the moved logic spans y = %.2f to %.2f um" [expr {$bottom / double($dbu)}] \
  [expr {($top - $shift) / double($dbu)}]]
if {$bottom < $core_y0} {
  error [format "ahb: the moved logic reaches y = %.2f um, below the core" [expr {$bottom / double($dbu)}]]
}

# Every hclk clock pin must now lie in the band west of the macro row, where the tree's root net
# reaches it straight down the column
foreach inst $registers {
  lassign [centre_of $inst] x y
  if {$x > $row_x0 || $y > $row_y0} {
    error [format "ahb: hclk register %s at (%.2f, %.2f) um lies outside the band below the west column" \
      [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
