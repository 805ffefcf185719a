# ----------------------------------------------------------------------------
# crowded_front_end.tcl - decap cells worth 15% of the front end's rows
# ----------------------------------------------------------------------------

set front [dict get [floorplan_regions $block] front]
lassign $front x0 y0 x1 y1
lassign [dict get [region_densities $block] front] - rows
set decap [[ord::get_db] findMaster sky130_fd_sc_hd__decap_12]
set decap_area [expr {[$decap getWidth] * double([$decap getHeight]) / $dbu / $dbu}]
set count [expr {int(ceil(0.15 * $rows / $decap_area))}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $decap crowd_$index]
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus PLACED
}
puts "note $count decap_12 cells added to the front end"
