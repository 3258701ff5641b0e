# Technology set-up

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(FLOW_TECH_DIR)
file mkdir $out_dir
puts "tech: reading the kit in $platform"

# Find the slow-corner Liberty of each flavour
set flavours {L LVT SL SLVT}
set lib_files {}
foreach {suffix flavour} $flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "tech: expected one $group $flavour slow-corner Liberty, found [llength $found]"
    }
    lappend lib_files $suffix [lindex $found 0]
  }
}

# Read the Liberty text for sequential kinds
proc read_text {path} {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

set kind [dict create]
foreach {suffix path} $lib_files {
  set text [read_text $path]
  set cell ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      dict set kind $cell combinational
    } elseif {$cell ne "" && [regexp {clock_gating_integrated_cell} $line]} {
      dict set kind $cell clock_gate
    } elseif {$cell ne "" && [regexp {^\s*(ff|latch)\s*\(} $line -> storage]} {
      if {[dict get $kind $cell] ne "clock_gate"} {
        dict set kind $cell $storage
      }
    }
  }
  read_liberty $path
}
puts "tech: [dict size $kind] cells in [expr {[llength $lib_files] / 2}] Liberty files"

# Read the LEF views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
set db [ord::get_db]

# Sort every cell by function, flavour and drive
proc drive_of {name} {
  if {![regexp {x(\d+)(?:p(\d+))?[A-Za-z]*_ASAP7} $name -> whole fraction]} {
    return 0
  }
  if {$fraction eq ""} {
    return $whole
  }
  return [expr {$whole + double("0.$fraction")}]
}

set clock_buffers {}
set clock_inverters {}
set clock_gates {}
set hold_buffers {}
set delay_cells {}
set slvt_fixed {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {![regexp {_ASAP7_75t_(L|SL)$} $name -> flavour]} continue
  if {[$db findMaster $name] eq "NULL"} {
    error "tech: $name has Liberty but no LEF view"
  }
  set drive [drive_of $name]
  set buffer [get_property $lib_cell is_buffer]
  set inverter [get_property $lib_cell is_inverter]
  set cell_kind [dict get $kind $name]

  # Delay cells are the slow HB buffers
  if {$buffer && [string match HB* $name]} {
    lappend delay_cells $name
    continue
  }

  # Flops, latches and clock gates stay LVT
  if {$flavour eq "SL" && $cell_kind ne "combinational"} {
    lappend slvt_fixed $name
    continue
  }
  if {$flavour ne "L"} continue

  if {$cell_kind eq "clock_gate"} {
    lappend clock_gates $name
  } elseif {$buffer && $drive >= 4} {
    lappend clock_buffers $name
  } elseif {$inverter && $drive >= 4} {
    lappend clock_inverters $name
  }
  if {$buffer && $drive >= 2 && $drive <= 4} {
    lappend hold_buffers $name
  }
}

# Check the choice against the plan
foreach {list_name least} {clock_buffers 5 clock_inverters 5 clock_gates 4 hold_buffers 2 delay_cells 1} {
  set count [llength [set $list_name]]
  puts "tech: $list_name $count: [lsort -dictionary [set $list_name]]"
  if {$count < $least} {
    error "tech: only $count $list_name found, expected at least $least"
  }
}

# Keep the platform's own exclusions and add the plan's
set dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*]
lappend dont_use DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL
lappend dont_use {*}[lsort -dictionary $delay_cells] {*}[lsort -dictionary $slvt_fixed]
set dont_use [lsort -unique $dont_use]
set dont_use_synth [lsort -unique [concat $dont_use *_ASAP7_75t_SL]]

# Check the routing layers
set tech [$db getTech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName] [$layer getDirection]
  }
}
puts "tech: routing layers $routing"
foreach {layer direction} {M1 VERTICAL M2 HORIZONTAL M5 VERTICAL M6 HORIZONTAL M7 VERTICAL M8 HORIZONTAL M9 VERTICAL} {
  set index [lsearch -exact $routing $layer]
  if {$index < 0 || [lindex $routing [expr {$index + 1}]] ne $direction} {
    error "tech: $layer is not a $direction routing layer"
  }
}

# Write the lists
proc write_list {path items} {
  set channel [open $path w]
  puts $channel [join $items "\n"]
  close $channel
  puts "tech: wrote $path"
}
write_list $out_dir/clock_buffers.txt [lsort -dictionary $clock_buffers]
write_list $out_dir/clock_inverters.txt [lsort -dictionary $clock_inverters]
write_list $out_dir/clock_gates.txt [lsort -dictionary $clock_gates]
write_list $out_dir/hold_buffers.txt [lsort -dictionary $hold_buffers]
write_list $out_dir/delay_cells.txt [lsort -dictionary $delay_cells]
write_list $out_dir/dont_use.txt $dont_use
write_list $out_dir/dont_use_synth.txt $dont_use_synth
write_list $out_dir/routing_layers.txt [list "pins M1" "signal M2-M7" "clock M4-M7" "supply M1-M9"]
