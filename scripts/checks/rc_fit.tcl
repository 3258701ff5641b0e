# Routed wire lengths and via counts of each net

set check_name rc_fit
source [file join [file dirname [info script]] common.tcl]

set odb [option odb [file join $::results 6_final.odb]]
set work [option work [file join $::repo build checks rc_fit]]
read_db_file $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract, unless sign-off's extraction of this database is there
set spef [option spef [signoff_spef $odb SS]]
if {$spef eq ""} {
  set spef [file join $work extracted.spef]
  extract_with_kit_rules $spef
}

# Name the cut layer of each via
proc cut_layer {via} {
  if {![info exists ::cut_layers($via)]} {
    set ::cut_layers($via) ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set ::cut_layers($via) [$layer getName]
      }
    }
  }
  return $::cut_layers($via)
}

# Sum each net's wire length by layer and its vias by cut layer
# A segment's rectangle runs half a width past each end point, so the width is taken off its long side.
set rows {}
set columns {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set amounts [dict create]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [cut_layer $via]
        if {$layer eq ""} {
          fail "via [$via getName] on [$net getName] has no cut layer"
        }
        dict incr amounts $layer
      } else {
        set layer [[$path_shape cget -layer] getName]
        set long [expr {max([$shape getDX], [$shape getDY])}]
        set short [expr {min([$shape getDX], [$shape getDY])}]
        dict set amounts $layer [expr {([dict exists $amounts $layer] ? [dict get $amounts $layer] : 0.0) \
          + double($long - $short) / $dbu}]
      }
      dict set columns $layer 1
    }
  }
  lappend rows [list [$net getName] [string tolower [$net getSigType]] $amounts]
}
if {![llength $rows]} {
  fail "no routed signal net in $odb"
}

# Write the table for the fit
set layers [lsort -dictionary [dict keys $columns]]
file mkdir $work
set table [file join $work nets.tsv]
set channel [open $table w]
puts $channel "# odb $odb"
puts $channel "# spef $spef"
puts $channel [join [concat net kind $layers] \t]
foreach row $rows {
  lassign $row name kind amounts
  set values [lmap layer $layers { expr {[dict exists $amounts $layer] ? [dict get $amounts $layer] : 0} }]
  puts $channel [join [concat [list $name $kind] $values] \t]
}
close $channel
progress "[llength $rows] routed nets on [join $layers { }], written to $table"
exit 0
