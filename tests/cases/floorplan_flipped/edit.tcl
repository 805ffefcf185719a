# ----------------------------------------------------------------------------
# edit.tcl - flipped window buffer and a stray scan pin
# ----------------------------------------------------------------------------
# The floorplan check must fail on this: win_buf0 is turned upright, so its
# read edge faces the north keep-out instead of the gap, and scan_en moves
# to the north edge.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])win_buf0[./]macro$} [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
    }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm scan_en] getBPins] {
    foreach shape [$pin getBoxes] {
        set width  [$shape getDX]
        set height [$shape getDY]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm scan_en]]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer met2] \
    $middle [expr {[$die yMax] - $height}] [expr {$middle + $width}] [$die yMax]
$pin setPlacementStatus PLACED
