# ----------------------------------------------------------------------------
# ports.tcl - placed buffers and the input port buffers
# ----------------------------------------------------------------------------

# A placed buffer of master that drives the given iterms
proc drive_pins {name master x y iterms} {
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $::block $master $name]
    set net  [odb::dbNet_create $::block ${name}_net]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm X] connect $net
    return $inst
}

# Input ports, clocks aside, whose net reaches a cell other than a buffer
proc bare_input_ports {} {
    set bare {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![is_repeater [$iterm getInst]]} {
                lappend bare $bterm
                break
            }
        }
    }
    return $bare
}

# Every input port that reaches logic gets a buffer of its own at the pin,
# which sign-off asks of each port that switches. Placement buffered most
# of them, but core_rst_n kept a multiplexer on its port net, and repair
# on the global routes later hung a register on it again. Returns the
# names of the ports buffered.
proc buffer_input_ports {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set added {}
    foreach bterm [bare_input_ports] {
        set net [$bterm getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        # Bus brackets stay out of the new names, because the parasitics
        # writer leaves them unescaped and the timer then finds no
        # parasitics for the buffer's nets.
        set base [string map {[ _ ] ""} [$bterm getName]]_port_buffer
        set name $base
        for {set copy 1} {[$::block findInst $name] ne "NULL"} {incr copy} {
            set name ${base}_$copy
        }
        set pin [$bterm getBBox]
        set inst [drive_pins $name $master \
            [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $loads]
        [$inst findITerm A] connect $net
        lappend added [$bterm getName]
    }
    return $added
}
