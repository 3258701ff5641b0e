#!/usr/bin/env tclsh
# Scan shift simulation

set test_dir [file normalize [file dirname [info script]]]
set repo [file dirname [file dirname $test_dir]]

# Read the options
set options [dict create \
  -results [file join $repo build flow results asap7 kv_page_gather base] \
  -netlist "" \
  -chains "" \
  -top kv_page_gather \
  -work [file join $repo build scan_shift] \
  -timeout 1800]
foreach {name value} $argv {
  if { ![dict exists $options $name] } {
    puts "usage: scan_shift.tcl [join [lmap key [dict keys $options] { string cat "?$key value?" }]]"
    exit 2
  }
  dict set options $name $value
}
dict with options {}
set results [file normalize ${-results}]
set work [file normalize ${-work}]

proc fail { message } {
  puts "scan_shift: FAIL $message"
  puts "CHECK scan_shift FAIL $message"
  exit 1
}

proc read_text { path } {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}
set kit_models [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set kit_lefs [file join $::env(FLOW_HOME) platforms asap7 lef]
file mkdir $work

# Find the chain list
set chains [expr { ${-chains} ne "" ? [file normalize ${-chains}] : [file join $results scan_chains_summary.tsv] }]
if { ![file exists $chains] } {
  fail "no chain list $chains"
}

# Find the netlist, or write the placed one
if { ${-netlist} ne "" } {
  set netlist [file normalize ${-netlist}]
} elseif { [file exists [file join $results 6_final.v]] } {
  set netlist [file join $results 6_final.v]
  if { [file mtime $netlist] < [file mtime $chains] } {
    fail "$netlist is older than $chains"
  }
} elseif { [file exists [file join $results 3_place.odb]] } {
  set netlist [file join $work 3_place.v]
  set script [file join $work write_netlist.tcl]
  write_text $script "read_db [file join $results 3_place.odb]\nwrite_verilog $netlist\n"
  puts "scan_shift: writing $netlist from 3_place.odb"
  if { [catch { exec openroad -threads 1 -no_init -exit $script >& [file join $work write_netlist.log] }] } {
    fail "openroad could not write the netlist, see [file join $work write_netlist.log]"
  }
} else {
  fail "no 6_final.v or 3_place.odb in $results"
}
if { ![file exists $netlist] } {
  fail "no netlist $netlist"
}
puts "scan_shift: netlist $netlist"
puts "scan_shift: chains  $chains"
set netlist_text [read_text $netlist]

# Read the kit's cell models
set kit_files [glob -directory $kit_models asap7sc7p5t_*_RVT_*.v]
lappend kit_files [file join $kit_models empty.v]
set kit_cells [dict create]
foreach file $kit_files {
  foreach line [split [read_text $file] \n] {
    if { [regexp {^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;} $line -> name ports] } {
      set declarations {}
    } elseif { [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names] } {
      lappend declarations $direction [string map {" " "" "\t" ""} $names]
    } elseif { [string match endmodule* $line] } {
      dict set kit_cells $name [list $ports $declarations]
    }
  }
}

# Map each cell of the netlist to the kit's RVT model
# Flop and latch outputs get 50 ps so that a zero-delay clock tree cannot race the data.
set cells_text "`timescale 1ns/10ps\n"
set macros {}
set used [dict create]
set netlist_lines [split $netlist_text \n]
set defined {module input output wire assign}
foreach line $netlist_lines {
  if { [regexp {^module\s+(\w+)} $line -> name] } {
    lappend defined $name
  } elseif { [regexp {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(} $line -> master] } {
    dict set used $master 1
  }
}
foreach master [lsort [dict keys $used]] {
  if { $master in $defined } {
    continue
  }
  if { ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt] } {
    lappend macros $master
    continue
  }
  set model ${base}_ASAP7_75t_R
  if { ![dict exists $kit_cells $model] } {
    fail "no kit model for $master"
  }
  if { $vt eq "R" } {
    continue
  }
  lassign [dict get $kit_cells $model] ports declarations
  set delayed [regexp {^(DFF|SDF|DHL|DLL)} $base]
  append cells_text "module $master ($ports);\n"
  set connections {}
  set assigns ""
  foreach {direction names} $declarations {
    append cells_text "  $direction $names;\n"
    foreach name [split $names ,] {
      if { $direction eq "output" && $delayed } {
        append cells_text "  wire ${name}_model;\n"
        append assigns "  assign #0.05 $name = ${name}_model;\n"
        lappend connections ".$name\(${name}_model\)"
      } else {
        lappend connections ".$name\($name\)"
      }
    }
  }
  append cells_text "  $model model ([join $connections {, }]);\n$assigns"
  append cells_text "endmodule\n\n"
}

# Leave each macro as a black box that drives unknowns
foreach macro $macros {
  set lef [file join $kit_lefs $macro.lef]
  if { ![file exists $lef] } {
    fail "no module and no LEF for $macro"
  }
  set pins [dict create]
  set pin ""
  foreach line [split [read_text $lef] \n] {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      set index -1
      regexp {^(\w+)\[(\d+)\]$} $pin -> pin index
    } elseif { $pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction] } {
      set width [expr { $index + 1 }]
      if { [dict exists $pins $pin] } {
        set width [expr { max($width, [lindex [dict get $pins $pin] 1]) }]
      }
      dict set pins $pin [list [string tolower $direction] $width]
    } elseif { $pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line] } {
      dict unset pins $pin
      set pin ""
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin } {
      set pin ""
    }
  }
  append cells_text "module $macro ([join [dict keys $pins] {, }]);\n"
  dict for {pin description} $pins {
    lassign $description direction width
    set range [expr { $width > 0 ? "\[[expr { $width - 1 }]:0\] " : "" }]
    append cells_text "  $direction $range$pin;\n"
    if { $direction eq "output" } {
      append cells_text "  assign $pin = 'x;\n"
    }
  }
  append cells_text "endmodule\n\n"
  puts "scan_shift: $macro is a black box"
}
write_text [file join $work cells.v] $cells_text

# Instantiate the design with every other input low
set in_top 0
set ports {}
foreach line $netlist_lines {
  if { [regexp "^module\\s+${-top}\\s*\\(" $line] } {
    set in_top 1
  } elseif { $in_top && [regexp {^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;} $line -> direction name] } {
    lappend ports $direction $name
  } elseif { $in_top && [string match endmodule* $line] } {
    break
  }
}
if { !$in_top } {
  fail "no module ${-top} in $netlist"
}
set driven {core_clk hclk core_rst_n hresetn scan_enable test_mode scan_in scan_out}
set connections {}
foreach {direction name} $ports {
  if { $name in $driven } {
    lappend connections ".$name\($name\)"
  } elseif { $direction eq "input" } {
    lappend connections ".$name\('0\)"
  } else {
    lappend connections ".$name\(\)"
  }
}
foreach name $driven {
  if { ".$name\($name\)" ni $connections } {
    fail "${-top} has no port $name"
  }
}
write_text [file join $work scan_shift_dut.svh] "${-top} dut (\n  [join $connections ",\n  "]\n);\n"

# Compile the bench
set compile_log [file join $work compile.log]
set image [file join $work scan_shift.vvp]
puts "scan_shift: compiling"
set start [clock seconds]
if { [catch { exec iverilog -g2012 -o $image -s scan_shift_tb -I $work \
  [file join $test_dir scan_shift_tb.sv] [file join $work cells.v] {*}$kit_files $netlist \
  >& $compile_log }] } {
  fail "iverilog failed, see $compile_log"
}
puts "scan_shift: compiled in [expr { [clock seconds] - $start }] s"

# Run it and read its verdict
set start [clock seconds]
set run_log [file join $work run.log]
set log [open $run_log w]
set simulation [open "|timeout ${-timeout} vvp -n $image +chains=$chains 2>@1" r]
set verdict ""
set passed 0
while { [gets $simulation line] >= 0 } {
  puts $log $line
  if { [string match "SCAN *" $line] } {
    puts $line
  }
  if { [regexp {^SCAN chain\s+\d+ .* pass$} $line] } {
    incr passed
  }
  if { [regexp {^SCAN (PASS|FAIL)} $line -> word] } {
    set verdict $word
  }
}
close $log
set status 0
if { [catch { close $simulation } error options] } {
  set code [lindex [dict get $options -errorcode] end]
  set status [expr { [string is integer -strict $code] ? $code : 1 }]
}
puts "scan_shift: simulated in [expr { [clock seconds] - $start }] s"
if { $status == 124 } {
  fail "time-out after ${-timeout} s"
}
if { $status != 0 } {
  fail "vvp exited with status $status, see $run_log"
}
if { $verdict ne "PASS" || $passed != 16 } {
  fail "$passed of 16 chains passed, see $run_log"
}
puts "scan_shift: PASS"
puts "CHECK scan_shift PASS 16 chains shifted on [file tail $netlist]"
