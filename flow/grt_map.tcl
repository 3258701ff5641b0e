# Global-route congestion maps

# The congestion heat map is only filled in a session with the GUI, so this script runs under
# openroad -gui with an offscreen display. It reads the globally routed database, restores the
# router's grid from the saved routes and writes one PNG for all layers and one for each layer.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_1_grt.odb
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental
global_route -end_incremental

# Colour a usage in percent: blue at 0, green at 50, yellow at 80, red at 100, magenta above
proc usage_colour {value} {
  if {$value > 100.0} {
    return {230 0 230}
  }
  set stops {{0 {40 60 200}} {50 {40 180 60}} {80 {240 220 40}} {100 {220 40 30}}}
  foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
    lassign $low low_value low_rgb
    lassign $high high_value high_rgb
    if {$value <= $high_value} {
      set share [expr {max(0.0, ($value - $low_value) / double($high_value - $low_value))}]
      return [lmap a $low_rgb b $high_rgb { expr {int($a + $share * ($b - $a))} }]
    }
  }
}

# Write an RGB image as PNG, with two pixels to a bin
proc write_png {path width height pixels} {
  set scale 2
  set raw ""
  for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
    set line [binary format c 0]
    for {set column 0} {$column < $width} {incr column} {
      set colour [binary format c3 [lindex $pixels [expr {$row * $width + $column}]]]
      append line [string repeat $colour $scale]
    }
    append raw [string repeat $line $scale]
  }
  set channel [open $path wb]
  puts -nonewline $channel [binary format H* 89504e470d0a1a0a]
  foreach {type data} [list IHDR [binary format IIccccc [expr {$width * $scale}] [expr {$height * $scale}] 8 2 0 0 0] \
                            IDAT [zlib compress $raw] IEND ""] {
    puts -nonewline $channel [binary format I [string length $data]]
    puts -nonewline $channel $type$data
    puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
  }
  close $channel
}

# Dump each map and draw it
foreach layer {All M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  set csv $reports/5_grt_congestion_$layer.csv
  gui::dump_heatmap Routing $csv
  set channel [open $csv]
  gets $channel
  set bins {}
  set xs {}
  set ys {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    dict set bins $x0,$y0 $value
    dict set xs $x0 1
    dict set ys $y0 1
  }
  close $channel
  set xs [lsort -real [dict keys $xs]]
  set ys [lsort -real [dict keys $ys]]
  set pixels {}
  set values {}
  foreach y $ys {
    foreach x $xs {
      set value [expr {[dict exists $bins $x,$y] ? [dict get $bins $x,$y] : 0.0}]
      lappend pixels [usage_colour $value]
      lappend values $value
    }
  }
  write_png $reports/5_grt_congestion_$layer.png [llength $xs] [llength $ys] $pixels
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "grt map: %-3s %d bins, median %.0f%%, 95th percentile %.0f%%, max %.0f%%, %.1f%% of bins above 80%%, %d above 100%%" \
    $layer $count [lindex $values [expr {$count / 2}]] [lindex $values [expr {95 * $count / 100}]] [lindex $values end] \
    [expr {100.0 * [llength [lmap value $values { expr {$value > 80.0 ? 1 : [continue]} }]] / $count}] \
    [llength [lmap value $values { expr {$value > 100.0 ? 1 : [continue]} }]]]
}
