# ----------------------------------------------------------------------------
# trunk_layers.tcl - laypnr layer ranges of the trunk and signal nets
# ----------------------------------------------------------------------------

# flow/route.tcl and flow/eco.tcl source this with the trunk nets in trunks.
# laypnr's layer ranges (set_routing_layers) held the global routes, but its
# detailed router then laid 40% of some trunks on met3 and one signal net on
# met5. set_net_routing holds both routers to the ranges.
set trunk_names [lmap net $trunks { $net getName }]
set_net_routing -layers met4-met5 $trunk_names

foreach name $trunk_names { set is_trunk($name) 1 }
set signal_names {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [info exists is_trunk([$net getName])]} continue
    lappend signal_names [$net getName]
}
set_net_routing -layers met1-met4 $signal_names
