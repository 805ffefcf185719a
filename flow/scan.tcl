# ----------------------------------------------------------------------------
# scan.tcl - scan flop swap and chain stitching by placement
# ----------------------------------------------------------------------------

set scan_chains(core_clk) 14
set scan_chains(pix_clk)  2
set scan_lockup_master    sky130_fd_sc_hd__dlxtn_1

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every flop of the kit has a scan twin of the same drive, named with a
# leading s. The twin takes the flop's name and nets. Its scan data and enable
# stay open until the chains are stitched after global placement.
proc scan_swap_flops {block} {
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} continue
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
        if {$twin eq "NULL"} {
            error "scan: [$master getName] has no scan twin"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
# {root_port clock_net} of a register, following buffers, inverters and clock
# gates back to a port.
proc scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $leaf] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { error "scan: no driver on clock net [$net getName]" }
        set cell [$driver getInst]
        set input ""
        foreach pin {A CLK} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { error "scan: clock of [$inst getName] ends at [$cell getName]" }
        set net [$input getNet]
    }
    error "scan: clock of [$inst getName] is too deep to trace"
}

proc scan_is_flop {inst} {
    regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]
}

# A first synchronizer stage takes its data straight from a port or from a
# register of another clock. No chain may end there.
proc scan_first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[scan_is_flop $source] && [lindex [scan_clock_of $source] 0] ne $root} { return 1 }
    }
    return 0
}

# The second stage of a synchronizer, for its first stage, or ""
proc scan_second_stage {block inst} {
    if {![regexp {^(.*)\.stage1((\\?\[[0-9]+\\?\])?)(\$.*)?$} [$inst getName] - prefix bit]} { return "" }
    set second $prefix.stage2$bit
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string first $second [$load getName]] == 0} { return $load }
    }
    error "scan: no second stage after [$inst getName]"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Flops of each clock are cut into chains of equal length by their x order,
# and each chain runs back and forth over 40 um bands. Within a chain the
# flops of one clock net come together, and a lockup latch on the launching
# clock sits wherever the chain moves to another net of the tree.
proc scan_stitch {block} {
    set dbu [$block getDbUnitsPerMicron]
    set scan_en [[$block findBTerm scan_en] getNet]

    # A first synchronizer stage is stitched straight into its second stage,
    # with no lockup latch, since any other load on it breaks the synchronizer.
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        set second [scan_second_stage $block $inst]
        if {$second ne ""} { set first_of([$second getName]) $inst }
    }

    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        if {[scan_second_stage $block $inst] ne ""} continue
        lassign [scan_clock_of $inst] root leaf
        if {![info exists ::scan_chains($root)]} {
            error "scan: [$inst getName] is clocked from $root, which has no chains"
        }
        lassign [$inst getLocation] x y
        set edge [expr {[string match *dfrtn* [[$inst getMaster] getName]] || [string match *dfbbn* [[$inst getMaster] getName]]}]
        lappend flops($root) [list $inst $x $y $leaf $edge]
    }

    set chain_index 0
    set lockups 0
    set report {}
    foreach root {core_clk pix_clk} {
        set sorted [lsort -integer -index 1 $flops($root)]
        set total [llength $sorted]
        set chains $::scan_chains($root)
        for {set chain 0} {$chain < $chains} {incr chain} {
            set first [expr {$chain * $total / $chains}]
            set last  [expr {($chain + 1) * $total / $chains - 1}]
            set members [lrange $sorted $first $last]

            # Bands of 40 um, alternate direction, one clock net after another
            set band [expr {40 * $dbu}]
            set keyed {}
            foreach member $members {
                lassign $member inst x y leaf edge
                set row [expr {$y / $band}]
                set along [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $leaf $edge $row $along $member]
            }
            set keyed [lsort -integer -index 3 $keyed]
            set keyed [lsort -integer -index 2 $keyed]
            set keyed [lsort -integer -index 1 $keyed]
            set keyed [lsort -index 0 $keyed]
            set order {}
            foreach entry $keyed {
                set member [lindex $entry 4]
                set name [[lindex $member 0] getName]
                if {[info exists first_of($name)]} {
                    set first $first_of($name)
                    lassign [scan_clock_of $first] - first_leaf
                    lappend order [list $first {*}[lrange $member 1 2] $first_leaf [lindex $member 4] paired]
                }
                lappend order $member
            }

            # The last element may not be a first synchronizer stage
            for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
                if {![scan_first_stage [lindex $order $tail 0] $root]} break
            }
            if {$tail < [llength $order] - 1} {
                set moved [lindex $order $tail]
                set order [concat [lreplace $order $tail $tail] [list $moved]]
            }

            set source [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
            set previous ""
            foreach member $order {
                lassign $member inst x y leaf edge
                if {$previous ne "" && [lindex $previous 3] ne $leaf && [lindex $previous 5] ne "paired"} {
                    set launch [lindex $previous 0]
                    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup_master] \
                        scan_lockup_[incr lockups]]
                    [$latch findITerm D] connect $source
                    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
                    set output [odb::dbNet_create $block scan_lockup_net_$lockups]
                    [$latch findITerm Q] connect $output
                    $latch setLocation [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
                    $latch setPlacementStatus PLACED
                    set source $output
                }
                [$inst findITerm SCD] connect $source
                [$inst findITerm SCE] connect $scan_en
                set source [[$inst findITerm Q] getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block scan_net_[$inst getName]]
                    [$inst findITerm Q] connect $source
                }
                set previous $member
            }

            # The chain's output replaces the constant that the RTL ties to the port.
            set port [$block findBTerm "scan_out\[$chain_index\]"]
            set tied [$port getNet]
            $port disconnect
            $port connect $source
            if {$tied ne "NULL"} {
                foreach iterm [$tied getITerms] {
                    set cell [$iterm getInst]
                    if {[[$cell getMaster] getName] eq $::tie_master && [llength [[$iterm getNet] getITerms]] == 1} {
                        odb::dbInst_destroy $cell
                    }
                }
                if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                    odb::dbNet_destroy $tied
                }
            }
            lappend report [format "chain %2d  %-8s  %5d flops" $chain_index $root [llength $order]]
            incr chain_index
        }
    }
    lappend report "lockup latches $lockups"
    return [join $report "\n"]
}
