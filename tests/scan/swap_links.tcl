#!/usr/bin/env tclsh
# Scan link swap for a bad netlist

if { [llength $argv] != 3 } {
  puts "usage: swap_links.tcl NETLIST CHAIN_LIST OUTPUT"
  exit 2
}
lassign $argv netlist chain_list output

# Pick the flops a third and two thirds along chain 0
set channel [open $chain_list r]
gets $channel
set members {}
while { [gets $channel line] >= 0 } {
  lassign [split $line \t] chain position instance clock
  if { $chain == 0 } {
    lappend members $instance
  }
}
close $channel
set count [llength $members]
if { $count < 3 } {
  puts "swap_links: chain 0 has only $count flops"
  exit 1
}
set first [lindex $members [expr { $count / 3 }]]
set second [lindex $members [expr { 2 * $count / 3 }]]

# Find the SI connection of each flop in the netlist text
set channel [open $netlist r]
set text [read $channel]
close $channel
set spans {}
foreach instance [list $first $second] {
  set name [string map {\\ ""} $instance]
  if { ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] } {
    set name "\\$name "
  }
  set start [string first " $name (" $text]
  if { $start < 0 } {
    puts "swap_links: $instance is not in $netlist"
    exit 1
  }
  set pin [string first ".SI(" $text $start]
  set close [string first ")" $text $pin]
  if { $pin < 0 || [string first ";" $text $start] < $pin } {
    puts "swap_links: $instance has no SI connection"
    exit 1
  }
  lappend spans [list [expr { $pin + 4 }] [expr { $close - 1 }]]
  puts "swap_links: [string range $text [expr { $pin + 4 }] [expr { $close - 1 }]] feeds SI of $name"
}

# Swap the two nets, the later span first so that offsets stay valid
lassign [lsort -integer -index 0 $spans] early late
set early_net [string range $text {*}$early]
set late_net [string range $text {*}$late]
set text [string replace $text {*}$late $early_net]
set text [string replace $text {*}$early $late_net]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "swap_links: wrote $output with the SI nets of $first and $second swapped"
