# Stretched outline for the utilization check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set scale [expr {[info exists ::env(CHECK_SCALE)] ? $::env(CHECK_SCALE) : 1.25}]

# Widen the die and the core to the east
set die [$block getDieArea]
set core [$block getCoreArea]
set extra [expr {round(([$core dx]) * ($scale - 1.0))}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
puts "outline_stretch: core and die widened by [expr {double($extra) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(CHECK_OUTPUT)
puts "outline_stretch: wrote $::env(CHECK_OUTPUT)"
