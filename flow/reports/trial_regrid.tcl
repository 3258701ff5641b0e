# Power grid rebuilt on the trial placement

# Read the copied placed database
set work [file normalize [file join [file dirname [info script]] .. .. build trial]]
set grid_script $::env(TRIAL_GRID_SCRIPT)
set output $::env(TRIAL_GRID_DB)
read_db $work/3_place.odb
puts "regrid: grid from $grid_script on $work/3_place.odb"

# Rip up the grid and build it again
set ::env(MACRO_ROWS_HALO_X) 1.08
pdngen -ripup
source $grid_script
set report [file rootname $output]_failed_vias.rpt
pdngen -failed_via_report $report

# Count the vias that could not be placed in the macro row
set block [ord::get_db_block]
set row_y0 [odb::dbStringProperty_find $block plan_macro_row_y]
set row_y0 [expr {[$row_y0 getValue] * [$block getDbUnitsPerMicron]}]
set counts [dict create VDD,band 0 VSS,band 0 VDD,row 0 VSS,row 0]
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {srcs: net:(\w+)} $line -> net]} continue
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
    set region [expr {$y * [$block getDbUnitsPerMicron] >= $row_y0 ? "row" : "band"}]
    dict incr counts $net,$region
  }
}
close $channel
foreach net {VDD VSS} {
  puts "regrid: $net failed vias: [dict get $counts $net,row] in the macro row, [dict get $counts $net,band] in the band"
}
write_db $output
puts "regrid: wrote $output"
