# Net names apart from cell names
#
# A Verilog module cannot declare a wire and an instance under one name, and Yosys stops on
# the written netlist if it does. insert_buffer numbers its buffer and its net alike when both
# are given one prefix, so every net that shares its name with a cell gets "_net" appended.
# Renaming changes no geometry and no timing.
proc rename_nets_apart_from_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $cells $name]} {
      continue
    }
    set new_name ${name}_net
    set suffix 0
    while {[$block findNet $new_name] ne "NULL" || [dict exists $cells $new_name]} {
      set new_name ${name}_net[incr suffix]
    }
    if {![$net rename $new_name]} {
      error "net_names: could not rename net $name to $new_name"
    }
    incr renamed
  }
  puts "net_names: $renamed nets shared their names with cells and were renamed"
  return $renamed
}

# A net that carries a port's name but is not that port's net. The Verilog writer names a port's
# net by the port, so such a net is written as the port itself: on pass-16e's ECO stage the
# port buffers of scan_out[4] and scan_out[15] left the old net, with the port's name, on the
# buffer's input, and the written netlist drove each port from both the buffer and the old
# driver, a loop through the buffer. Each such net is renamed after the port, with "_inner".
proc rename_nets_apart_from_ports {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$port getNet]} {
      continue
    }
    set base "[string map {[ _ ] {}} $name]_inner"
    set new_name $base
    set suffix 0
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      set new_name ${base}[incr suffix]
    }
    if {![$net rename $new_name]} {
      error "net_names: could not rename net $name to $new_name"
    }
    puts "net_names: net $name is not the net of port $name, renamed $new_name"
    incr renamed
  }
  puts "net_names: $renamed nets carried the name of a port that they do not reach and were renamed"
  return $renamed
}
