# Outline and starting utilization

set check_name utilization
source [file join [file dirname [info script]] common.tcl]

set floorplan [option floorplan_odb [file join $::results 2_floorplan.odb]]
set synth [option synth_odb [file join $::results 1_synth.odb]]
set final [option final_odb [file join $::results 6_final.odb]]
set target [option target 46.0]
set tolerance [option tolerance 1.0]
set aspect_tolerance [option aspect_tolerance 2.0]

# Sum instance areas of one block: standard cells, macros, taps, and fill or decap
proc block_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 macros 0.0 taps 0.0 fill 0.0 cell_count 0 macro_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
      dict incr areas macro_count
    } elseif {$type eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {$type eq "CORE_SPACER" || [$master isFiller]} {
      set kind fill
    } else {
      set kind cells
      dict incr areas cell_count
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  return $areas
}

proc rectangle_um {box dbu} {
  return [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}

# Read the outline
read_db_file $floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [rectangle_um [$block getDieArea] $dbu] die_width die_height
lassign [rectangle_um [$block getCoreArea] $dbu] core_width core_height
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
  fail "$floorplan has no core area"
}
progress [format "die  %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
progress [format "core %.3f x %.3f um = %.1f um2, aspect %.4f" $core_width $core_height $core_area \
  [expr {$core_width / $core_height}]]
set floorplan_areas [block_areas $block]

# Read the synthesized netlist
need_file $synth
progress "reading $synth"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth
set synth_areas [block_areas [[$synth_db getChip] getBlock]]
set cell_area [dict get $synth_areas cells]
set macro_area [dict get $synth_areas macros]
progress [format "synthesized: %d cells %.1f um2, %d macros %.1f um2" [dict get $synth_areas cell_count] $cell_area \
  [dict get $synth_areas macro_count] $macro_area]
if {[dict get $synth_areas cell_count] == 0} {
  fail "no cells in $synth"
}
if {[dict get $synth_areas macro_count] != [dict get $floorplan_areas macro_count]} {
  fail "[dict get $synth_areas macro_count] macros after synthesis, [dict get $floorplan_areas macro_count] in the floorplan"
}

# Judge the shape
# The die adds the same margin on every side of a 2:1 core, so its own ratio is a little under 2.
set failures {}
foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
  set error [expr {100.0 * abs($width / $height - 2.0) / 2.0}]
  if {$width <= $height} {
    lappend failures "the $name's long edges are not north and south"
  } elseif {$error > $aspect_tolerance} {
    lappend failures [format "the %s is %.3f:1, %.1f%% from 2:1" $name [expr {$width / $height}] $error]
  }
}

# Judge the starting utilization
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
progress [format "starting utilization (%.1f + %.1f) / %.1f = %.2f%%, target %.1f +/- %.1f" \
  $cell_area $macro_area $core_area $start $target $tolerance]
if {abs($start - $target) > $tolerance} {
  lappend failures [format "starting utilization %.2f%% is outside %.1f +/- %.1f%%" $start $target $tolerance]
}

# Report the final utilization
if {[file isfile $final]} {
  progress "reading $final"
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $final
  set final_block [[$final_db getChip] getBlock]
  lassign [rectangle_um [$final_block getCoreArea] $dbu] final_width final_height
  set final_areas [block_areas $final_block]
  progress [format "final utilization (cells %.1f + taps %.1f + macros %.1f) / %.1f = %.2f%%, fill and decap left out" \
    [dict get $final_areas cells] [dict get $final_areas taps] [dict get $final_areas macros] \
    [expr {$final_width * $final_height}] \
    [expr {100.0 * ([dict get $final_areas cells] + [dict get $final_areas taps] + [dict get $final_areas macros]) \
      / ($final_width * $final_height)}]]
} else {
  progress "no $final yet, so the final utilization is not reported"
}

set figure [format "core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um, starting utilization %.2f%%" \
  $core_width $core_height $core_area $die_width $die_height $start]
if {[llength $failures]} {
  fail "[join $failures {, }]; $figure"
}
pass $figure
