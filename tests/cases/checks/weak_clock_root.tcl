# ----------------------------------------------------------------------------
# weak_clock_root.tcl - first trunk buffer of each tree made the weakest
# ----------------------------------------------------------------------------

set weakest [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set weakened {}
dict for {name info} [dict get [clock_network $block] nets] {
    if {[dict get $info kind] ne "trunk" || [dict get $info port] in $weakened} continue
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        [$iterm getInst] swapMaster $weakest
        lappend weakened [dict get $info port]
        puts "note [[$iterm getInst] getName] is now a clkbuf_1"
    }
}
