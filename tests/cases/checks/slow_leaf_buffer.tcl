# ----------------------------------------------------------------------------
# slow_leaf_buffer.tcl - busiest core_clk leaf buffer made the weakest
# ----------------------------------------------------------------------------

set busiest ""
set most 0
dict for {name info} [dict get [clock_network $block] nets] {
    if {[dict get $info kind] ne "leaf" || [dict get $info port] ne "core_clk"} continue
    set net [$block findNet $name]
    set loads [llength [$net getITerms]]
    if {$loads > $most} {
        set most $loads
        set busiest $net
    }
}
if {$busiest eq ""} { error "no core_clk leaf net" }
# The tree builder's leaves are buffers or inverters, and each takes the
# weakest clock cell of its own kind.
foreach iterm [$busiest getITerms] {
    if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set weakest [expr {[string match *inv* [[$inst getMaster] getName]] ? "sky130_fd_sc_hd__clkinv_1" : "sky130_fd_sc_hd__clkbuf_1"}]
        if {![$inst swapMaster [[ord::get_db] findMaster $weakest]]} { error "[$inst getName] cannot take a $weakest" }
        puts "note [$inst getName] drives $most pins as a $weakest"
    }
}
