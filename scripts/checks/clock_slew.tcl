# Clock tree slew against the constraints' limit

set check_name clock_slew
source [file join [file dirname [info script]] common.tcl]

set odb [option odb [file join $::results 6_final.odb]]
set sdc [option sdc [file join $::repo constraints kv_page_gather.sdc]]
set modes [option modes {func shift}]
set mode [option mode ""]

# Look for a clock-path slew limit in the constraints
need_file $sdc
set channel [open $sdc r]
set limited 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    set limited 1
  }
}
close $channel
if {!$limited} {
  pass "not applicable, $sdc sets no clock-path slew limit"
}

# Measure each mode in a session of its own, since the constraints differ by mode
if {$mode eq ""} {
  file delete -force [file join [option work [file join $::repo build checks clock_slew]] extracted.spef]
  set failures {}
  set figures {}
  foreach mode $modes {
    progress "measuring $mode mode"
    set ::env(CHECK_MODE) $mode
    set status [catch {exec openroad -no_init -no_splash -threads 1 -exit [info script] 2>@1} output]
    set judged 0
    foreach line [split $output \n] {
      if {[regexp {^CHECK clock_slew FAIL (.*)$} $line -> reason]} {
        lappend failures $reason
        incr judged
      } elseif {[regexp {^clock_slew: MEASURED (.*)$} $line -> figure]} {
        lappend figures "$mode $figure"
        incr judged
      } elseif {[string match "clock_slew: *" $line] || [string match "Error*" $line]} {
        puts $line
      }
    }
    if {!$judged} {
      lappend failures "$mode: no measurement (exit status $status)"
    }
  }
  if {[llength $failures]} {
    fail [join $failures {; }]
  }
  pass [join $figures {; }]
}

# Record each clock-path limit as the constraints set it
rename ::set_max_transition ::check_set_max_transition
proc ::set_max_transition {args} {
  set flags {}
  set values {}
  foreach argument $args {
    if {[string index $argument 0] eq "-" && ![string is double -strict $argument]} {
      lappend flags $argument
    } else {
      lappend values $argument
    }
  }
  if {"-clock_path" in $flags && [llength $values] == 2} {
    lassign $values limit objects
    set edges {}
    foreach edge {rise fall} {
      if {"-$edge" in $flags || !("-rise" in $flags || "-fall" in $flags)} {
        lappend edges $edge
      }
    }
    foreach object $objects {
      set clock [get_name $object]
      foreach edge $edges {
        if {![info exists ::clock_limits($clock,$edge)] || $limit < $::clock_limits($clock,$edge)} {
          set ::clock_limits($clock,$edge) $limit
        }
      }
    }
  }
  return [::check_set_max_transition {*}$args]
}

read_corners
read_db_file $odb

# Read sign-off's extraction of each corner, or extract once with the kit's rules for every mode
set slow_spef [option slow_spef [signoff_spef $odb SS]]
set fast_spef [option fast_spef [signoff_spef $odb FF]]
if {$slow_spef ne "" && $fast_spef ne ""} {
  read_spef_file $slow_spef -corner slow
  read_spef_file $fast_spef -corner fast
} else {
  set spef [file join [option work [file join $::repo build checks clock_slew]] extracted.spef]
  if {![file isfile $spef]} {
    extract_with_kit_rules $spef
  }
  read_spef_file $spef
}
read_constraints $mode 1
if {![array size ::clock_limits]} {
  fail "$mode: the constraints name no clock for a clock-path slew limit"
}

# Walk each limited clock's network through wires, buffers, inverters, gates and muxes
set limits [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists ::clock_limits($name,rise)] && ![info exists ::clock_limits($name,fall)]} {
    continue
  }
  set queue [get_property $clock sources]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach edge {rise fall} {
      if {[info exists ::clock_limits($name,$edge)]} {
        set limit $::clock_limits($name,$edge)
        if {![dict exists $limits $pin $edge] || $limit < [dict get $limits $pin $edge]} {
          dict set limits $pin $edge $limit
        }
      }
    }
    foreach vertex [$pin vertices] {
      set iterator [$vertex out_edge_iterator]
      while {[$iterator has_next]} {
        set graph_edge [$iterator next]
        set next [$graph_edge to_pin]
        if {[$graph_edge role] in {wire combinational} && [sta::is_clock $next] && ![info exists seen($name,$next)]} {
          set seen($name,$next) 1
          lappend queue $next
        }
      }
      $iterator finish
    }
  }
}
if {![dict size $limits]} {
  fail "$mode: no clock network pin found"
}

# Make sure that the walk reached every register of each limited clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists ::clock_limits($name,rise)] && ![info exists ::clock_limits($name,fall)]} {
    continue
  }
  set missed 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![dict exists $limits $pin]} {
      incr missed
    }
  }
  if {$missed} {
    fail "$mode: the walk of $name missed $missed register clock pins"
  }
}

# Compare each pin's slew at each corner
set over {}
set worst_margin ""
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set count 0
  dict for {pin edges} $limits {
    foreach vertex [$pin vertices] {
      dict for {edge limit} $edges {
        set slew [$vertex slew_scenes_string $edge [list $scene] max 0 4]
        set margin [expr {$limit - $slew}]
        if {$worst_margin eq "" || $margin < $worst_margin} {
          set worst_margin $margin
          set worst [format "%.1f ps at %s (%s, %s), limit %.1f" $slew [get_full_name $pin] $corner $edge $limit]
        }
        if {$margin < 0} {
          lappend over [format "%s %s %s %.1f ps over %.1f" $corner [get_full_name $pin] $edge $slew $limit]
        }
      }
    }
    incr count
  }
  progress "$mode $corner: $count clock network pins"
}
foreach line [lrange $over 0 9] {
  progress "over: $line"
}
if {[llength $over]} {
  fail "$mode: [llength $over] pin slews over the limit, the worst $worst"
}
progress "MEASURED [dict size $limits] pins at slow and fast, worst $worst"
exit 0
