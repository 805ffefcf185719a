# ----------------------------------------------------------------------------
# query.tcl - macro pin sides, read flops and clock trunks by query
# ----------------------------------------------------------------------------

# Side of a macro's outline nearest to a box {x0 y0 x1 y1}
proc outline_side {inst box} {
    set outline [$inst getBBox]
    lassign $box x0 y0 x1 y1
    set gaps [list \
        west  [expr {$x0 - [$outline xMin]}] \
        east  [expr {[$outline xMax] - $x1}] \
        south [expr {$y0 - [$outline yMin]}] \
        north [expr {[$outline yMax] - $y1}]]
    lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

proc iterm_box {iterm} {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# {counts read_side}: signal pins on each side, and the side of dout1
proc macro_sides {inst} {
    set counts [dict create west 0 east 0 south 0 north 0]
    set read ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set side [outline_side $inst [iterm_box $iterm]]
        dict incr counts $side
        if {[string match dout1* [[$iterm getMTerm] getName]]} { set read $side }
    }
    list $counts $read
}

proc is_register {inst} {
    regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]
}

# A cell that passes a clock on: a repeater, or a clock gate in use
proc is_tree_level {inst} {
    if {[is_repeater $inst]} { return 1 }
    set output [$inst findITerm GCLK]
    expr {$output ne "NULL" && [$output getNet] ne "NULL"}
}

proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv|clkinvlp)_} \
        [[$inst getMaster] getName]
}

# Registers that load a net, directly or behind at most limit cells, such as
# a repair buffer or the hold multiplexer of an enable
proc register_loads {net {limit 2} {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[is_register $cell]} {
            lappend found $cell
        } elseif {$depth < $limit && ![[$cell getMaster] isBlock]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[register_loads [$output getNet] $limit [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Clock trunk nets: those that drive repeaters of a tree, from the clock
# port down to the last buffer level. A clock gate is a level of the tree
# where its output is in use, and starts a tree of its own.
proc clock_trunk_nets {ports} {
    set trunks {}
    set queue {}
    foreach port $ports { lappend queue [[$::block findBTerm $port] getNet] }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        set repeaters 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                incr sinks
            } elseif {[is_repeater $inst] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                # A buffer with an open output is a load that antenna repair
                # added, not a level of the tree.
                set outputs {}
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
                }
                if {[llength $outputs]} { incr repeaters } else { incr sinks }
                lappend queue {*}$outputs
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr sinks
            }
        }
        if {$repeaters && $sinks} {
            error "clock trunks: [$net getName] drives $repeaters repeaters and $sinks clock pins"
        }
        if {$repeaters} { lappend trunks $net }
    }
    return $trunks
}
