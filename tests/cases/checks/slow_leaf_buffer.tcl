# ----------------------------------------------------------------------------
# slow_leaf_buffer.tcl - busiest core_clk leaf buffer made the weakest
# ----------------------------------------------------------------------------

set weakest [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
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
foreach iterm [$busiest getITerms] {
    if {[$iterm isOutputSignal]} {
        if {![[$iterm getInst] swapMaster $weakest]} { error "[[$iterm getInst] getName] cannot take a clkbuf_1" }
        puts "note [[$iterm getInst] getName] drives $most pins as a clkbuf_1"
    }
}
