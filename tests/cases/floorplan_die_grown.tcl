# A placed partition whose die is one row taller than the frozen outline, on which
# check_floorplan must fail
read_db $::env(FLOORPLAN_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + $row_height }]]
write_db $::env(FLOORPLAN_BAD_DATABASE)
