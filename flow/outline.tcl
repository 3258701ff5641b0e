# Outline from the synthesized netlist

read_db $::env(FLOW_RESULTS)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 2:1 die whose core, one margin inside it, holds the cells and macros at the target
# utilization. The die height is on the 2.16 um grid that rows (0.27 um) and M4 tracks
# (0.048 um) share, so that the core top and the macro row are on track.
set utilization 0.46
set grid 2.16
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set exact [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_area))) / 4.0}]
set die_height [expr {$grid * round($exact / $grid)}]
set die_width [expr {2.0 * $die_height}]
set width [expr {$die_width - 2 * $margin}]
set height [expr {$die_height - 2 * $margin}]
set achieved [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

puts [format "outline: cells %.1f um2 + %d macros %.1f um2 = %.1f um2" $cell_area $macros $macro_area [expr {$cell_area + $macro_area}]]
puts [format "outline: core %.1f um2 / %.2f = %.1f um2, so a 2:1 die %.2f um high (rounded to %.2f um)" \
  [expr {$cell_area + $macro_area}] $utilization $core_area $exact $grid]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" $die_width $die_height $width $height $achieved]

# Write the areas for the flow
set die [list 0 0 $die_width $die_height]
set core [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
file mkdir $::env(FLOW_BUILD)
set channel [open $::env(FLOW_BUILD)/outline.mk w]
puts $channel "# Written by flow/outline.tcl from 1_synth.odb"
puts $channel "export DIE_AREA = [format {%.3f %.3f %.3f %.3f} {*}$die]"
puts $channel "export CORE_AREA = [format {%.3f %.3f %.3f %.3f} {*}$core]"
close $channel
puts "outline: wrote $::env(FLOW_BUILD)/outline.mk"
if {[file exists $::env(FLOW_DIR)/outline.mk]} {
  puts "outline: flow/outline.mk holds the frozen outline, which the flow uses instead"
}
