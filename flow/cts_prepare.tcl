# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Take the SRAM clock pins off their nets. The tree builder would put them on a macro tree of
# their own ahead of the registers. cts_sram.tcl joins them to the register tree afterwards.
set ::cts_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "cts: [$inst getName] has no connected clock pin"
  }
  lappend ::cts_srams [$inst getName]
  $clock_pin disconnect
}
puts "cts: took [llength $::cts_srams] SRAM clock pins off the tree"

# Keep the tree LVT. The tree builder also picks its balancing loads from the library.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Find the columns beside the macro row
set row_x0 [$core xMax]
set row_x1 [$core xMin]
set row_y0 [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_x1 [expr {max($row_x1, [$box xMax])}]
  set row_y0 [expr {min($row_y0, [$box yMin])}]
}
set columns [list \
  west [list [$core xMin] $row_y0 $row_x0 [$core yMax]] \
  east [list $row_x1 $row_y0 [$core xMax] [$core yMax]]]

# Give each column its own clock buffer in the column. The macros keep tree buffers out of the
# columns, so the tree reached the west column over bank 0 from the centre gap and clocked it
# about 50 ps after the mean. The tree builder gives the buffer's net a tree of its own, as it
# does for a clock gate, and balances it against the rest.
set buffer_cell [lindex [exec cat $::env(FLOW_TECH_DIR)/clock_buffers.txt] end]
foreach clock_port {core_clk} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  dict for {column box} $columns {
    lassign $box x0 y0 x1 y1
    set iterms {}
    set loads {}
    set y_sum 0
    foreach iterm [$clock_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
      lappend iterms $iterm
      lappend loads [get_pins [$iterm getName]]
      incr y_sum $y
    }
    if {![llength $loads]} continue
    set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y_sum / [llength $loads] / double($dbu)}]]
    set name ${clock_port}_${column}_column
    insert_buffer -buffer_cell $buffer_cell -net $clock_port -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
    # Mark the buffer as part of the netlist, or the tree builder takes the net for one it has built
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    $buffer setSourceType NETLIST
    puts [format "cts: %s drives %d clock pins of the %s column from (%.1f, %.1f)" \
      [$buffer getName] [llength $loads] $column {*}$location]
  }
}
