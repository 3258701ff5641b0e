# Macro row and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the SRAM macros of each bank
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_(low|high)\.u_macro$} [$inst getName] -> bank half]} {
    error "floorplan: [$inst getName] is no bank macro"
  }
  dict set banks $bank $half $inst
}
set bank_count [dict size $banks]
if {$bank_count != 4} {
  error "floorplan: found $bank_count banks, the row is planned for 4"
}
dict for {bank halves} $banks {
  if {[dict size $halves] != 2} {
    error "floorplan: bank $bank has [dict size $halves] macros"
  }
}
set master [[dict get $banks 0 low] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Row widths, west to east
set west_column 24.0
set east_column 10.0
set channel 10.0
set halo $::env(MACRO_ROWS_HALO_X)
set pair [expr {2 * $macro_width + $channel}]
set centre_gap [expr {$core_x1 - $core_x0 - $west_column - $east_column - 4 * $pair - 6 * $halo}]
puts [format "floorplan: core %.2f um wide = west %.2f + 4 pairs of %.2f + 6 halos of %.2f + east %.2f + centre gap %.2f" \
  [expr {$core_x1 - $core_x0}] $west_column $pair $halo $east_column $centre_gap]
if {$centre_gap < 40.0} {
  error "floorplan: the centre gap of [format %.2f $centre_gap] um cannot hold ingress, fetch, tracker and scheduler"
}

# Snap x to 0.432 um, a multiple of the site (0.054) and of the M3 and M5 pitches (0.036, 0.048)
proc snap {x} {
  set grid 0.432
  return [expr {$grid * round($x / $grid)}]
}

# Place each pair with its pin edges facing the channel, flush with the north core edge.
# The outline puts the core top on the 2.16 um grid, so the macro pins land on M4 tracks.
set macro_y [expr {$core_y1 - $macro_height}]
set x [expr {$core_x0 + $west_column + $halo}]
set channels {}
foreach bank {0 1 2 3} {
  if {$bank == 2} {
    set x [expr {$x + $centre_gap + 2 * $halo}]
  }
  set low_x [snap $x]
  set high_x [snap [expr {$low_x + $macro_width + $channel}]]
  place_macro -macro_name [[dict get $banks $bank low] getName] -location [list $low_x $macro_y] -orientation MY -exact
  place_macro -macro_name [[dict get $banks $bank high] getName] -location [list $high_x $macro_y] -orientation R0 -exact
  lappend channels [expr {$low_x + $macro_width}] $high_x
  puts [format "floorplan: bank %d at x %.3f and %.3f, y %.3f, channel %.3f um" $bank $low_x $high_x $macro_y \
    [expr {$high_x - $low_x - $macro_width}]]
  set x [expr {$high_x + $macro_width + $halo}]
}

# Fix the macros and keep cells a halo away from them
set reach [expr {round($halo * $dbu)}]
foreach bank {0 1 2 3} {
  foreach half {low high} {
    set inst [dict get $banks $bank $half]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $reach $reach $reach $reach
  }
}

# Record the plan for the floorplan check
set plan [dict create \
  plan_utilization_target 0.46 \
  plan_signal_layers "$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)" \
  plan_macro_row_y [format %.3f $macro_y] \
  plan_macro_orientations "low MY high R0" \
  plan_halo_um $halo \
  plan_west_column [format "%.3f %.3f" $core_x0 [expr {$core_x0 + $west_column}]] \
  plan_east_column [format "%.3f %.3f" [expr {$core_x1 - $east_column}] $core_x1] \
  plan_channels [lmap edge $channels {format %.3f $edge}] \
  plan_centre_gap [format "%.3f %.3f" [expr {[lindex $channels 3] + $macro_width + $halo}] [expr {[lindex $channels 4] - $macro_width - $halo}]]]
dict for {name value} $plan {
  odb::dbStringProperty_create $block $name $value
}
