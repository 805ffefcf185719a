# ----------------------------------------------------------------------------
# narrow_outline.tcl - die twice as tall, long side north to south
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set tall [odb::new_Rect]
$tall init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 2 * [$die dx]}]
$block setDieArea $tall
puts "note die now [expr {[$tall dx] / 1000.0}] um wide and [expr {[$tall dy] / 1000.0}] um tall"
