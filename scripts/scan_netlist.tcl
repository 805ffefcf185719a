# ----------------------------------------------------------------------------
# scan_netlist.tcl - stitched netlist and chain lengths for the shift run
# ----------------------------------------------------------------------------
# CHECK_DEF names the layout, CHECK_CHAINS the chain report of the flow and
# CHECK_WORK the folder for the netlist and the lengths.

source [file join [file dirname [info script]] clock_tree.tcl]

set chain_count 16
read_layout $::env(CHECK_DEF)

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The RTL ties every scan output low, so a chain output still driven by a
# tie cell, or by nothing, was never stitched.
set tied {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
        }
    }
    if {$driver eq "" || [$driver getName] eq $tie_master} { lappend tied $chain }
}
if {[llength $tied]} {
    verdict 0 "no chains stitched: scan_out [join $tied {, }] tied or undriven"
    finish_check "SCAN NETLIST"
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
if {![file isfile $::env(CHECK_CHAINS)]} {
    verdict 0 "no chains stitched: no chain report at $::env(CHECK_CHAINS)"
    finish_check "SCAN NETLIST"
}
set channel [open $::env(CHECK_CHAINS) r]
set report [split [string trim [read $channel]] "\n"]
close $channel
set clocks [dict create]
foreach line $report {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops$} $line -> chain root flops]} {
        if {[info exists length($chain)]} { error "chain $chain twice in $::env(CHECK_CHAINS)" }
        set length($chain) $flops
        dict incr clocks $root
    } elseif {![regexp {^lockup latches\s+\d+$} $line]} {
        error "unparsed line in $::env(CHECK_CHAINS): $line"
    }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists length($chain)] || $length($chain) == 0} { error "chain $chain missing from $::env(CHECK_CHAINS)" }
    lappend lengths [format %x $length($chain)]
}
verdict 1 "$chain_count chains stitched, [join [lmap chain [lsort -integer [array names length]] { set length($chain) }] { }] flops"
set planned [dict create core_clk 14 pix_clk 2]
verdict [expr {[lsort -stride 2 $clocks] eq [lsort -stride 2 $planned]}] \
    "chains by clock: $clocks, planned $planned"

# Every scan flop of the layout lies on some chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set chained [tcl::mathop::+ {*}[lmap chain [array names length] { set length($chain) }]]
verdict [expr {$chained == $scan_flops}] "$chained flops on the chains, $scan_flops scan flops in the layout"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
file mkdir $::env(CHECK_WORK)
set channel [open [file join $::env(CHECK_WORK) lengths.hex] w]
puts $channel [join $lengths "\n"]
close $channel
write_verilog [file join $::env(CHECK_WORK) stitched.v]

finish_check "SCAN NETLIST"
