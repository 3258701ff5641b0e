# Reset gates of the handshake outputs

# Put the gate that holds each handshake output low while core_rst_n is low beside the output's
# port buffer. Global placement leaves each gate beside its register, and the egress valid
# registers sit near the scheduler, up to 100 um from their pins. core_rst_n then crossed the
# block to the register and the output ran back to its pin: +107.3 ps on egress7_valid at
# placement in trial t2, against the +120 ps stage margin.
set block [ord::get_db_block]
set reset_port [$block findBTerm core_rst_n]
if {$reset_port eq "NULL"} {
  error "reset_gate: no core_rst_n port"
}

# Walk back from an input pin through buffers and inverters, and return the port or cell reached
proc reset_gate_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find each output's gate behind its port buffer and any buffers that global placement put after
# it, check that core_rst_n feeds it, and move the gate and those buffers to the port buffer
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(desc_ready|m_axi_arvalid|m_axi_rready|egress\d+_valid)$} $name]} continue
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  set chain {}
  set inst $port_buffer
  while {1} {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} break
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength $chain] > 16} {
      error "reset_gate: no gate found behind $name"
    }
    lappend chain $inst
    set inst [$driver getInst]
  }
  set gate $inst
  set reset_fed 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [reset_gate_source $iterm] eq "core_rst_n"} {
      set reset_fed 1
    }
  }
  if {!$reset_fed} {
    error "reset_gate: [$gate getName] behind $name is not fed by core_rst_n"
  }
  lassign [$port_buffer getLocation] x y
  foreach inst [concat [lrange $chain 1 end] [list $gate]] {
    $inst setLocation $x $y
  }
  puts [format "reset_gate: %s drives %s through %d buffers, moved with them to the port buffer at (%.1f, %.1f)" \
    [$gate getName] $name [llength $chain] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr moved
}
if {$moved != 11} {
  error "reset_gate: found $moved reset gates, expected 11"
}
