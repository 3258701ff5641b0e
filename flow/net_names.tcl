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
