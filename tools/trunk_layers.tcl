# ----------------------------------------------------------------------------
# trunk_layers.tcl - laypnr layer ranges of the trunk and signal nets
# ----------------------------------------------------------------------------

# flow/route.tcl and flow/eco.tcl source this with the trunk nets in trunks.
# laypnr's layer ranges (set_routing_layers) held the global routes, but its
# detailed router then laid 40% of some trunks on met3 and one signal net on
# met5. set_net_routing holds both routers to the ranges.
# Special nets, which laypnr leaves as they are (LPN-0245), are left out:
# the held trunks while the other nets are routed, and the others during
# the trunk pass. The flow sources this again before each detailed route,
# since repair and antenna cures make new nets.
set trunk_names {}
foreach net $trunks {
    if {![$net isSpecial]} { lappend trunk_names [$net getName] }
}
if {[llength $trunk_names]} { set_net_routing -layers met4-met5 $trunk_names }

foreach net $trunks { set is_trunk([$net getName]) 1 }
set signal_names {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [info exists is_trunk([$net getName])]} continue
    lappend signal_names [$net getName]
}
if {[llength $signal_names]} { set_net_routing -layers met1-met4 $signal_names }

# laypnr's detailed router cures antenna violations itself at the end of a
# route. The trunk pass leaves that out (-skip_antennas): the diodes that it
# added were joined by its own wires, off the trunk rule, and the flow joins
# its diodes with stacks of their own instead.
set ::trunk_route_options {-skip_antennas}
