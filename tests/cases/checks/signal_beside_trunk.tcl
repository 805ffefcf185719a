# ----------------------------------------------------------------------------
# signal_beside_trunk.tcl - a signal wire hugs a trunk and climbs to met5
# ----------------------------------------------------------------------------

# The new net runs 0.45 um from the edge of the first met4 trunk segment,
# inside the doubled spacing of 0.6 um, and then on along met5.
set trunk_wire {}
foreach name [trunk_nets [clock_network $block]] {
    foreach shape [wire_shapes [$block findNet $name]] {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$layer eq "met4" && $kind eq "segment" && $y1 - $y0 > 20000} {
            set trunk_wire $shape
            break
        }
    }
    if {[llength $trunk_wire]} break
}
if {![llength $trunk_wire]} { error "no met4 trunk segment of 20 um to run beside" }
lassign $trunk_wire layer x0 y0 x1 y1

set tech [[ord::get_db] getTech]
set probe [odb::dbNet_create $block trunk_neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe]
$encoder newPath [$tech findLayer met4] ROUTED
set x [expr {$x1 + 450 + 150}]
$encoder addPoint $x [expr {$y0 + 2000}]
$encoder addPoint $x [expr {$y0 + 12000}]
$encoder addTechVia [$tech findVia M4M5_PR]
$encoder addPoint [expr {$x + 20000}] [expr {$y0 + 12000}]
$encoder end
puts "note trunk_neighbour runs beside the trunk at x [expr {$x / 1000.0}] um"
