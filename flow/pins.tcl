# Pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# Find the west column, the centre gap and the bottom of the macro row
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set row_y0 [expr {[$box yMin] / double($dbu)}]
  }
}
set edges [lsort -real -index 0 $edges]
set row_x0 [lindex $edges 0 0]
set gap_x0 0
set gap_x1 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $gap_x1 - $gap_x0} {
    set gap_x0 [lindex $left 1]
    set gap_x1 [lindex $right 0]
  }
}
puts [format "pins: west column ends at %.2f um, centre gap %.2f to %.2f um" $row_x0 $gap_x0 $gap_x1]

# Sort the ports into interfaces
set groups [dict create]
set patterns {
  north_centre {^(m_axi_|desc_)|^core_clk$|^core_rst_n$}
  north_west   {^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hrdata|hresp)(\[|$)|^hclk$|^hresetn$|^scan_|^test_mode$}
}
for {set port 0} {$port < 8} {incr port} {
  lappend patterns south_$port "^egress${port}_"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^score_(in|out)\[} $name]} continue
  set found ""
  foreach {group pattern} $patterns {
    if {[regexp $pattern $name]} {
      set found $group
      break
    }
  }
  if {$found eq ""} {
    error "pins: port $name belongs to no interface"
  }
  dict lappend groups $found $name
}

# Constrain each interface to its edge
proc constrain {groups group region} {
  set names [dict get $groups $group]
  puts "pins: [llength $names] pins of $group on $region"
  set_io_pin_constraint -pin_names $names -region $region
  odb::dbStringProperty_create [ord::get_db_block] plan_pins_$group $region
}
dict set groups north_centre [lsearch -all -inline -not -exact [dict get $groups north_centre] core_clk]

# Spread the R channel's data bits evenly over the centre gap, in bit order, on M5 and M7 in turn.
# Left to the pin placer, all 256 bits went into 17 um at the gap's west end, and the hold
# buffers on their input stems (761 of the 1,236 cells there) kept the detailed route from
# converging in that window (pass-4).
set read_data {}
foreach name [dict get $groups north_centre] {
  if {[regexp {^m_axi_rdata\[(\d+)\]$} $name -> bit]} {
    lappend read_data [list $bit $name]
  }
}
set read_data [lsort -integer -index 0 $read_data]
set tech [[ord::get_db] getTech]
proc track_near {block tech layer_name x} {
  set grid [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX]
  set origin [lindex $grid 0]
  set step [expr {[lindex $grid 1] - $origin}]
  return [expr {$origin + $step * round(($x - $origin) / double($step))}]
}
set spread_x0 [expr {$gap_x0 + 1.0}]
set spread_step [expr {($gap_x1 - $gap_x0 - 2.0) / [llength $read_data]}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set slot 0
foreach entry $read_data {
  set name [lindex $entry 1]
  set layer [expr {$slot % 2 ? "M7" : "M5"}]
  set size [expr {$layer eq "M7" ? {0.032 0.069} : {0.024 0.084}}]
  set x_dbu [track_near $block $tech $layer [expr {round(($spread_x0 + ($slot + 0.5) * $spread_step) * $dbu)}]]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x_dbu / double($dbu)}] $die_y1] \
    -pin_size $size -force_to_die_boundary
  incr slot
}
puts [format "pins: %d R data bits over %.2f to %.2f um, %.3f um apart" $slot $spread_x0 \
  [expr {$spread_x0 + $slot * $spread_step}] $spread_step]
odb::dbStringProperty_create $block plan_pins_read_data [format "top M5 M7 %.3f %.3f %d" $spread_x0 $spread_step $slot]
dict set groups north_centre [lsearch -all -inline -regexp -not [dict get $groups north_centre] {^m_axi_rdata\[}]
constrain $groups north_centre [format "top:%.2f-%.2f" $gap_x0 $gap_x1]

# Put core_clk at the middle of the macro row, so that the clock trunk drops straight down the
# gap to the band and reaches both ends of the row alike
set row_x1 [lindex $edges end 1]
set row_centre [expr {($row_x0 + $row_x1) / 2.0}]
set_io_pin_constraint -pin_names core_clk -region [format "top:%.2f-%.2f" [expr {$row_centre - 2.0}] [expr {$row_centre + 2.0}]]
puts [format "pins: core_clk within 2 um of the row's middle at x = %.2f um" $row_centre]
constrain $groups north_west [format "top:%.2f-%.2f" $die_x0 $row_x0]

# Put egress port p under its own eighth of the south edge
set eighth [expr {($die_x1 - $die_x0) / 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set x0 [expr {$die_x0 + $port * $eighth}]
  constrain $groups south_$port [format "bottom:%.2f-%.2f" $x0 [expr {$x0 + $eighth}]]
}

# Place score bit i at the same height on both edges, over the macro row, on every third M4 track.
# The bus then runs straight east-west on the M6 tracks above the macros.
set pitch 0.144
set first_track [expr {ceil(($row_y0 + 0.6 - 0.012) / 0.048)}]
set score_y0 [expr {0.012 + 0.048 * $first_track}]
set bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^score_in\[} [$bterm getName]]} {
    incr bits
  }
}
puts [format "pins: score bits at y %.3f to %.3f um, %.3f um apart" $score_y0 [expr {$score_y0 + ($bits - 1) * $pitch}] $pitch]
for {set bit 0} {$bit < $bits} {incr bit} {
  set y [expr {$score_y0 + $bit * $pitch}]
  place_pin -pin_name "score_in\[$bit\]" -layer M4 -location [list $die_x0 $y] -pin_size {0.096 0.024} -force_to_die_boundary
  place_pin -pin_name "score_out\[$bit\]" -layer M4 -location [list $die_x1 $y] -pin_size {0.096 0.024} -force_to_die_boundary
}
odb::dbStringProperty_create $block plan_pins_score [format "left and right M4 %.3f %.3f %.3f" $score_y0 $pitch $bits]
