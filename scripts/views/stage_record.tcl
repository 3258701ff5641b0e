# Stage margin record from the flow's logs

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh stage_record.tcl OUTPUT.csv LOG_FOLDER ..."
  exit 2
}
set output [lindex $argv 0]
set folders [lrange $argv 1 end]
foreach folder $folders {
  if {![file isdirectory $folder]} {
    puts "stage_record: no log folder $folder"
    exit 1
  }
}

# Name each stage's logs, line tag, setup margin in ps and whether the run must have it
set stages {
  place "3_*.log"          place         120 required
  cts   "4_*.log"          4_cts          80 required
  grt   "5_1_grt*.log"     5_grt          40 required
  drt   "5_2_route*.log"   5_2_route_drt   0 required
  eco   "5_2_route_eco*.log" 5_2_route_eco 0 optional
  slew  "5_2_route_slew*.log" 5_2_route_slew 0 optional
}

# Find the newest log that has the stage's lines, in the first folder that has one
proc find_lines {pattern tag} {
  foreach folder $::folders {
    set logs {}
    foreach path [glob -nocomplain -directory $folder $pattern] {
      lappend logs [list [file mtime $path] $path]
    }
    foreach entry [lsort -decreasing -integer -index 0 $logs] {
      set path [lindex $entry 1]
      set channel [open $path]
      set lines {}
      foreach line [split [read $channel] "\n"] {
        if {[string match "$tag: *" $line]} {
          lappend lines $line
        }
      }
      close $channel
      if {[llength $lines]} {
        return [list $path $lines]
      }
    }
  }
  return {}
}

set number {(-?[0-9]+(?:\.[0-9]+)?)}
set stage_pattern "^(\\S+): (flow|func) setup WNS $number ps, TNS $number ps at the slow corner; hold WNS $number ps at the fast corner, $number ps at the slow, TNS $number ps$"
set place_pattern "^place: slow corner setup WNS $number ps, TNS $number ps$"

set rows {}
set problems {}
foreach {stage pattern tag margin need} $stages {
  set found [find_lines $pattern $tag]
  if {![llength $found]} {
    if {$need eq "required"} {
      lappend problems "no '$tag:' line in [join $folders {, }]"
    } else {
      puts "stage_record: $stage: no '$tag:' line, so the run has no such stage"
    }
    continue
  }
  lassign $found path lines
  puts "stage_record: $stage: [llength $lines] lines from $path"

  # Keep the last line of each view
  set views [dict create]
  foreach line $lines {
    if {[regexp $stage_pattern $line -> line_tag view wns tns hold_fast hold_slow hold_tns] && $line_tag eq $tag} {
      dict set views $view [list $wns $tns $hold_fast $hold_slow]
    } elseif {$stage eq "place" && [regexp $place_pattern $line -> wns tns]} {
      dict set views flow [list $wns $tns {} {}]
    } elseif {![regexp {^place: utilization } $line] && ![regexp {^\S+: [0-9]+ cells and macros, } $line]
              && ![regexp {^\S+: [0-9]+ clock nets, } $line] && ![regexp {^\S+: clock net } $line]} {
      lappend problems "unread line in $path: $line"
    }
  }
  if {![dict exists $views flow]} {
    lappend problems "no $tag line for the flow view in $path"
  }
  dict for {view figures} $views {
    lassign $figures wns tns hold_fast hold_slow
    if {$view eq "func"} {
      set result [expr {$wns >= $margin ? "met" : "missed"}]
    } elseif {$stage eq "place" && ![dict exists $views func]} {
      set result "no func figure in the log"
    } else {
      set result "not judged (scan_enable free)"
    }
    lappend rows [list $stage $path $view $wns $tns $hold_fast $hold_slow $margin $result]
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "stage_record: $problem"
  }
  puts "stage_record: no record written"
  exit 1
}

# Write the record
set channel [open $output w]
puts $channel "stage,log,view,setup_wns_ps,setup_tns_ps,hold_wns_fast_ps,hold_wns_slow_ps,setup_margin_ps,result"
puts [format "stage_record: %-6s %-20s %-5s %8s %11s %10s %10s %7s  %s" stage log view "WNS ps" "TNS ps" "hold fast" "hold slow" margin result]
foreach row $rows {
  puts $channel [join $row ,]
  lassign $row stage path view wns tns hold_fast hold_slow margin result
  puts [format "stage_record: %-6s %-20s %-5s %8s %11s %10s %10s %+7d  %s" $stage [file tail $path] $view $wns $tns $hold_fast $hold_slow $margin $result]
}
close $channel
puts "stage_record: wrote $output"
