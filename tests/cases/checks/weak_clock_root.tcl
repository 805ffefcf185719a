# ----------------------------------------------------------------------------
# weak_clock_root.tcl - first trunk cell of each tree made the weakest
# ----------------------------------------------------------------------------

# An inverting root takes the weakest clock inverter, a buffer the weakest
# clock buffer, so that the swap keeps the pins.
set db [ord::get_db]
set weakened {}
dict for {name info} [dict get [clock_network $block] nets] {
    if {[dict get $info kind] ne "trunk" || [dict get $info port] in $weakened} continue
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set weakest [$db findMaster [expr {[[$inst getMaster] findMTerm Y] ne "NULL" \
            ? "sky130_fd_sc_hd__clkinv_1" : "sky130_fd_sc_hd__clkbuf_1"}]]
        if {![$inst swapMaster $weakest]} { error "[$inst getName] cannot take [$weakest getName]" }
        lappend weakened [dict get $info port]
        puts "note [$inst getName] is now a [$weakest getName]"
    }
}
