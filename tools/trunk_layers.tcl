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

# A leaf net that carries an SRAM clock pin keeps to met1-met3. Where such a
# net rose to met4 between the pin and the leaf's registers, sign-off's
# antenna check judged the met4 wiring against the SRAM pin's gate area alone,
# with no credit for the leaf's diodes: on layout B73 a 15 um met4 jog gave
# flat_map's clk1 a side-area ratio of 718 against 400, which laypnr's own
# check_antennas does not report. set_net_routing at met1-met3 took that net
# off met4 but for the pin's own via, and the check passed.
set sram_clock_names {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [info exists is_trunk([$net getName])]} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^clk[01]$} [[$iterm getMTerm] getName]]} {
            lappend sram_clock_names [$net getName]
            break
        }
    }
}
if {[llength $sram_clock_names]} { set_net_routing -layers met1-met3 $sram_clock_names }

# laypnr's detailed router cures antenna violations itself at the end of a
# route. The trunk pass leaves that out (-skip_antennas): the diodes that it
# added were joined by its own wires, off the trunk rule, and the flow joins
# its diodes with stacks of their own instead.
set ::trunk_route_options {-skip_antennas}
