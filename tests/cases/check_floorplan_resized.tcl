set level $::env(LEVEL)
set variant $::env(VARIANT)
set build_dir [file normalize [file join [file dirname [info script]] .. .. build $level $variant]]
read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# SQUARE DIE
# The die keeps its origin and height and is cut to a square. The top's check must fail the
# outline and the step, and in the base revision the ratio.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]
write_db $build_dir/resized.odb
