# Scan netlist tracing

# Return the input port that drives a pin, through buffers, inverters and clock gates
proc scan_root_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if { $clock_input != "NULL" && [[$driver getMTerm] getName] == "GCLK" } {
      set net [$clock_input getNet]
      continue
    }
    set inputs [scan_signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK} } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_is_buffer { inst } {
  set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr { $lib_cell != "" && [get_property $lib_cell is_buffer] }]
}

proc scan_signal_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [$iterm getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
  return "NULL"
}
