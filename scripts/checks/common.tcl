# Check procedures

set ::check_dir [file dirname [file normalize [info script]]]
set ::repo [file dirname [file dirname $::check_dir]]
set ::results [file join $::repo build flow results asap7 kv_page_gather base]

# Options come from CHECK_<NAME> variables, since openroad passes no arguments to a script
proc option {name default} {
  set key CHECK_[string toupper $name]
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  return $default
}

proc fail {reason} {
  puts "CHECK $::check_name FAIL $reason"
  exit 1
}

proc pass {figure} {
  puts "CHECK $::check_name PASS $figure"
  exit 0
}

proc progress {message} {
  puts "$::check_name: $message"
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc read_db_file {path} {
  need_file $path
  progress "reading $path"
  read_db $path
}

# Read each corner's Liberty files, as the flow lists them
proc read_corners {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set libraries [option ${corner}_libs ""]
    if {![llength $libraries]} {
      fail "no Liberty files for the $corner corner (CHECK_[string toupper $corner]_LIBS)"
    }
    foreach library $libraries {
      need_file $library
      read_liberty -corner $corner $library
    }
  }
}

# Tell a built clock tree from the database: before the tree, a clock port drives registers itself
proc clock_tree_built {} {
  set block [ord::get_db_block]
  foreach port [option clock_ports {core_clk hclk}] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no clock port $port in the database"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        return 0
      }
    }
  }
  return 1
}

# Read the project's constraints in one mode
# The flow leaves scan_enable free in func, so that repair sees the shift paths too. With flow
# set, the constraints are read that way.
proc read_constraints {mode tree_built {flow 0}} {
  set sdc [option sdc [file join $::repo constraints kv_page_gather.sdc]]
  need_file $sdc
  array unset ::env SIGNOFF_MODE
  array unset ::env FLOW_SCAN_ENABLE_FREE
  if {$flow} {
    set ::env(FLOW_MODE) $mode
    set ::env(FLOW_SCAN_ENABLE_FREE) 1
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  set ::clock_tree_built $tree_built
  progress "reading $sdc in $mode mode[expr {$tree_built ? ", clock tree built" : ""}]"
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Set the flow's wire estimates
proc read_layer_rc {} {
  set settings [option rc [file join $::repo flow rc.tcl]]
  need_file $settings
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  }
  progress "wire estimates from $settings"
  source $settings
}

# Read a SPEF with its own hierarchy divider
proc read_spef_file {path args} {
  need_file $path
  set channel [open $path r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  progress "reading $path"
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

# Find sign-off's extraction of a database, if it was made after the database
proc signoff_spef {odb corner} {
  set path [file join $::repo build signoff kv_page_gather parasitics $corner.spef]
  if {[file isfile $path] && [file mtime $path] >= [file mtime $odb]} {
    return $path
  }
  return ""
}

# Extract parasitics with the kit's rules
proc extract_with_kit_rules {spef} {
  set rules [option rcx_rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]]
  need_file $rules
  progress "extracting parasitics with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  file mkdir [file dirname $spef]
  write_spef $spef
  progress "wrote $spef"
}
