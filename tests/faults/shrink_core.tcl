# Deliberate test bug: the final database with its core 10.8 um shorter at the top
read_db build/psc/final.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set shrink [expr {10.8 * [$block getDbUnitsPerMicron]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {int([$core yMax] - $shrink)}]]
write_db build/psc/final.odb
