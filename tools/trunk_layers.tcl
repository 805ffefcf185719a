# ----------------------------------------------------------------------------
# trunk_layers.tcl - laypnr layer range of the clock trunk nets
# ----------------------------------------------------------------------------

# flow/route.tcl sources this with the trunk nets in trunks. laypnr's layer
# range for clock nets (set_routing_layers -clock) held the global routes,
# but its detailed router then laid 40% of some trunks on met3.
# set_net_routing holds both routers to the range.
set_net_routing -layers met4-met5 [lmap net $trunks { $net getName }]
