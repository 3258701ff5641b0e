# Short route ends in the final DEF

set def_file [expr {[info exists ::stubs_def_file] ? $::stubs_def_file : "$::env(RESULTS_DIR)/6_final.def"}]
set ::stubs_block [ord::get_db_block]
set ::stubs_tech [ord::get_db_tech]

# Layers of each via
proc stubs_via_layers {name} {
  global stubs_via_cache stubs_block stubs_tech
  if {![info exists stubs_via_cache($name)]} {
    set via [$stubs_tech findVia $name]
    if {$via eq "NULL"} { set via [$stubs_block findVia $name] }
    if {$via eq "NULL"} { error "final_def_stubs: via $name is in no LEF or DEF via list" }
    set stubs_via_cache($name) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return $stubs_via_cache($name)
}

# Wire width of a layer under a rule
proc stubs_width {layer rule} {
  global stubs_width_cache stubs_block stubs_tech
  set key "$layer $rule"
  if {![info exists stubs_width_cache($key)]} {
    set width [[$stubs_tech findLayer $layer] getWidth]
    if {$rule ne ""} {
      set found [$stubs_block findNonDefaultRule $rule]
      if {$found eq "NULL"} { set found [$stubs_tech findNonDefaultRule $rule] }
      if {$found ne "NULL" && [$found getLayerRule [$stubs_tech findLayer $layer]] ne "NULL"} {
        set width [[$found getLayerRule [$stubs_tech findLayer $layer]] getWidth]
      }
    }
    set stubs_width_cache($key) $width
  }
  return $stubs_width_cache($key)
}

# Split one path at a short first or last segment, or return it whole
#   A path is a list of tokens: layer, optional TAPER or TAPERRULE name, then points and vias.
#   A point token is "( x y )" or "( x y ext )". The result is a list of paths.
proc stubs_split_path {tokens rule} {
  set layer [lindex $tokens 0]
  set taper {}
  set start 1
  if {[lindex $tokens 1] eq "TAPER"} {
    set taper [list TAPER]
    set start 2
    set rule ""
  } elseif {[lindex $tokens 1] eq "TAPERRULE"} {
    set taper [list TAPERRULE [lindex $tokens 2]]
    set start 3
    set rule [lindex $tokens 2]
  }
  # Walk the runs of points that lie on one layer
  set run {}
  set x ""
  set y ""
  for {set index $start} {$index <= [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    # Skip a patch, which leaves the run as it is
    if {$token eq "RECT"} {
      incr index
      continue
    }
    if {[string index $token 0] eq "("} {
      set words [lrange $token 1 end-1]
      if {[lindex $words 0] ne "*"} { set x [lindex $words 0] }
      if {[lindex $words 1] ne "*"} { set y [lindex $words 1] }
      lappend run [list $index $x $y [lindex $words 2]]
      continue
    }
    # Judge the run that ends here
    if {[llength $run] >= 3} {
      set width [stubs_width $layer $rule]
      foreach side {end begin} {
        if {$side eq "end"} {
          lassign [lindex $run end] last_index x1 y1 ext
          lassign [lindex $run end-1] keep_index x0 y0 keep_ext
        } else {
          lassign [lindex $run 0] first_index x1 y1 ext
          lassign [lindex $run 1] keep_index x0 y0 keep_ext
          if {$first_index < 0} { continue }
        }
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$ext ne "" && 2 * $ext < $width && 2 * $length < $width} {
          set point [concat ( $x0 $y0 $keep_ext )]
          set first [lrange $tokens 0 $keep_index]
          set second [concat [list $layer] $taper [list $point] [lrange $tokens [expr {$keep_index + 1}] end]]
          return [concat [stubs_split_path $first $rule] [stubs_split_path $second $rule]]
        }
      }
    }
    if {$index == [llength $tokens]} { break }
    # Follow a via onto its other layer
    if {$token in {MASK VIRTUAL STYLE}} {
      error "final_def_stubs: $token in a route is not handled: $tokens"
    }
    lassign [stubs_via_layers $token] bottom top
    if {$layer eq $bottom} { set layer $top } elseif {$layer eq $top} { set layer $bottom } else {
      error "final_def_stubs: via $token does not reach layer $layer: $tokens"
    }
    set run [list [list -1 $x $y ""]]
  }
  return [list $tokens]
}

# Rewrite the routes of one net statement
proc stubs_net {lines} {
  set text [join $lines "\n"]
  if {![regexp -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $text found]} { return $lines }
  set at [lindex $found 0]
  set keyword [string trim [string range $text $at [lindex $found 1]]]
  set rule ""
  regexp {\+ NONDEFAULTRULE (\S+)} [string range $text 0 $at] -> rule
  set routes [string trimright [string range $text [expr {[lindex $found 1] + 1}] end]]
  if {[string index $routes end] ne ";"} { error "final_def_stubs: route does not end the statement: $routes" }
  set routes [string range $routes 0 end-1]
  if {[string first "+" $routes] >= 0} { error "final_def_stubs: route is followed by more properties: $routes" }
  set paths {}
  set count 0
  foreach path [split [regsub -all {\s+NEW\s+} [string trim $routes] "\u0001"] "\u0001"] {
    set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $path]
    set pieces [stubs_split_path $tokens $rule]
    incr count [expr {[llength $pieces] - 1}]
    lappend paths {*}$pieces
  }
  if {$count == 0} { return $lines }
  incr ::stubs_split $count
  incr ::stubs_nets
  set head [string trimright [string range $text 0 [expr {$at - 1}]]]
  set out [list $head]
  foreach path $paths {
    lappend out "      $keyword [join $path { }]"
    set keyword "NEW"
  }
  lset out end "[lindex $out end] ;"
  return $out
}

# Read the DEF
puts "final_def_stubs: reading $def_file"
set stream [open $def_file r]
set lines [split [read $stream] "\n"]
close $stream
set begin [lsearch -regexp $lines {^NETS \d+ ;$}]
set end [lsearch -exact $lines "END NETS"]
if {$begin < 0 || $end < $begin} { error "final_def_stubs: $def_file has no NETS section" }

# Write each route's end segment that is shorter than half the wire width, and ends with a
# smaller extension, as a path of its own. KLayout's DEF reader joins such a segment into the one
# before it and loses the half-width extension that DEF and the database give the point between
# them: so6's GDS lacked 15 such M2 pieces of its database. OpenROAD reads the rewritten DEF back
# to the same wires, and the database is left as it is.
set ::stubs_split 0
set ::stubs_nets 0
set out [lrange $lines 0 $begin]
set statement {}
for {set index [expr {$begin + 1}]} {$index < $end} {incr index} {
  set line [lindex $lines $index]
  lappend statement $line
  if {[string index [string trimright $line] end] ne ";"} { continue }
  if {[regexp {\( \S+ \S+ \d+ \)} [join $statement]]} {
    set statement [stubs_net $statement]
  }
  lappend out {*}$statement
  set statement {}
}
if {$statement ne {}} { error "final_def_stubs: the last net statement has no end" }
lappend out {*}[lrange $lines $end end]
puts "final_def_stubs: wrote $::stubs_split short segments of $::stubs_nets nets as paths of their own"

# Write the DEF in place
if {$::stubs_split == 0} { return }
set temporary $def_file.stubs
set stream [open $temporary w]
puts -nonewline $stream [join $out "\n"]
close $stream
file rename -force $temporary $def_file
