# ----------------------------------------------------------------------------
# views.tcl - hand-off views of one session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# One corner a session. With several corners loaded, the fast model took the
# slow corner's clock-to-output and hid hold misses at the chip top. The
# shift session writes only that mode's constraints.
set sessions {
    slow    {slow    func}
    typical {typical func}
    fast    {fast    func}
    shift   {typical shift}
}
set session $::env(VIEW_SESSION)
lassign [dict get $sessions $session] role mode
set corner $corner_name($role)
set view_dir [file join $build_dir views]
set work_dir [file join $view_dir work]
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Derated copies
# ----------------------------------------------------------------------------
# The timing model leaves set_timing_derate out of its arcs. At the slow
# corner its late clock-to-output of res_valid was 5.33 ns, the delay
# without derates, against 6.03 ns in the session. The model sessions
# therefore time copies of the views that carry the long-life factors of
# their role: cell delay tables scaled by the cell factors (transitions and
# checks keep their values), and wire resistances scaled by the net factors.
proc write_derated_liberty {source target factor} {
    set input [open $source r]
    set output [open $target w]
    set in_delay 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set line [string map [list $name [file rootname [file tail $target]]] $line]
        }
        if {$in_delay && ![regexp {index_\d} $line] && [string first {"} $line] >= 0} {
            set parts [split $line {"}]
            for {set index 1} {$index < [llength $parts]} {incr index 2} {
                set values [lmap value [split [lindex $parts $index] ,] {
                    format %.6g [expr {[string trim $value] * $factor}]
                }]
                lset parts $index [join $values ", "]
            }
            set line [join $parts {"}]
        }
        if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set in_delay 1 }
        if {[string first "\}" $line] >= 0} { set in_delay 0 }
        puts $output $line
    }
    close $input
    close $output
}

proc write_derated_spef {source target factor} {
    set input [open $source r]
    set output [open $target w]
    set in_resistors 0
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set in_resistors [string equal -length 4 $line "*RES"]
        } elseif {$in_resistors && [regexp {^(\S+ \S+ \S+ )(\S+)(.*)$} $line -> head value tail]} {
            set line "$head[format %.6g [expr {$value * $factor}]]$tail"
        }
        puts $output $line
    }
    close $input
    close $output
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
# A model session reads the late copies as -max and the early ones as -min
# libraries. The factors are those of constraints/longlife.tcl, evaluated in
# an interpreter of their own before any design is loaded.
set env(SIGNOFF_ROLE) $role
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }

if {$mode eq "func"} {
    set factors [interp create]
    foreach command {set_timing_derate get_lib_cells set_max_transition current_design all_clocks} {
        $factors alias $command list
    }
    $factors eval [list set ::SIGNOFF_ROLE $role]
    $factors eval [list source [file join $repo_dir constraints longlife.tcl]]
    set cell_late  [$factors eval set longlife_cell_late]
    set cell_early [$factors eval set longlife_cell_early]
    set sram_extra [$factors eval set longlife_typical_only]
    interp delete $factors

    # The SRAM views are typical-only at every corner, so they take the
    # extra factor of the long-life setup on both sides.
    foreach {side factor sram_factor} [list \
            max $cell_late  [expr {$cell_late * (1.0 + $sram_extra)}] \
            min $cell_early [expr {$cell_early * (1.0 - $sram_extra)}]] {
        set copy [file join $work_dir sky130_fd_sc_hd__${corner}_$side.lib]
        write_derated_liberty [cell_lib $role] $copy $factor
        read_liberty -$side $copy
        foreach lib $sram_libs {
            set copy [file join $work_dir [file rootname [file tail $lib]]_${corner}_$side.lib]
            write_derated_liberty $lib $copy $sram_factor
            read_liberty -$side $copy
        }
    }
} else {
    read_liberty [cell_lib $role]
    foreach lib $sram_libs { read_liberty $lib }
}

read_db [file join $build_dir final final.odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The views are written from the mode's constraints without their driving
# cell, which the timing model would otherwise count into every arc. The
# copy keeps its sources in the constraints folder.
set channel [open [file join $repo_dir constraints $mode.sdc] r]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text "" text
regsub -line {^set constraints_dir .*$} $text "set constraints_dir [file join $repo_dir constraints]" text
set view_sdc [file join $work_dir ${mode}_$corner.sdc]
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc

if {$::longlife_role ne $role} {
    error "views: long-life setup of role $::longlife_role in the $role session"
}
puts [format "views %s: mode %s, corner %s, cell late %.4f, cell early %.4f, nets %.2f" \
    $session $mode $corner $::longlife_cell_late $::longlife_cell_early $::longlife_ocv]

# The copies carry the derates, so the session sets them back to 1.
if {$mode eq "func"} {
    set_timing_derate -late  -cell_delay 1.0
    set_timing_derate -early -cell_delay 1.0
    set_timing_derate -late  -net_delay  1.0
    set_timing_derate -early -net_delay  1.0
    foreach cell [get_lib_cells */sky130_sram_*] {
        set_timing_derate -late  -cell_delay 1.0 $cell
        set_timing_derate -early -cell_delay 1.0 $cell
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The shift session reads the typical corner's file, which the typical
# session extracts. A model session reads its derated copies.
set view_spef [file join $view_dir ${design_top}_$corner.spef]
if {$mode eq "func"} {
    exec env EXTRACT_ROLE=$role EXTRACT_DEF=[file join $build_dir final final.def] EXTRACT_SPEF=$view_spef \
        openroad -exit -no_splash [file join $flow_dir extract.tcl] > [file join $work_dir extract_$role.log] 2>@1

    foreach {side factor} [list max [expr {1.0 + $::longlife_ocv}] min [expr {1.0 - $::longlife_ocv}]] {
        set copy [file join $work_dir ${design_top}_${corner}_$side.spef]
        write_derated_spef $view_spef $copy $factor
        read_spef -$side $copy
        file delete $copy
    }
} else {
    read_spef $view_spef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model gives the area of the cells. The chip top places the outline,
# so the model takes the area of the outline.
if {$mode eq "func"} {
    set model [file join $view_dir ${design_top}_$corner.lib]
    write_timing_model -library_name ${design_top}_$corner $model

    set channel [open $model r]
    set text [read $channel]
    close $channel
    set outline_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    if {![regsub {(\n\s*area : )[0-9.eE+-]+;} $text "\\1[format %.3f $outline_area];" text]} {
        error "views: no cell area in $model"
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Constraints for the chip top
# ----------------------------------------------------------------------------
# The derates depend on the corner, and the top applies its own long-life
# setup in each corner's session, so they are left out of the written file.
if {$role eq "typical"} {
    set written [file join $work_dir ${mode}_written.sdc]
    write_sdc -no_timestamp $written
    set channel [open $written r]
    set text [read $channel]
    close $channel
    regsub -all -line {^set_timing_derate .*\n} $text "" text
    set channel [open [file join $view_dir ${design_top}_$mode.sdc] w]
    puts -nonewline $channel $text
    close $channel
}

if {$session ne "typical"} exit

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The abstract blocks every layer in use over the whole outline. Its supply
# pins are only the strap ends at the die edges, so they are replaced by
# the full met5 straps, which the top joins from above. On met5 only the
# wires of other nets (the clock trunks) are blocked, grown by one spacing
# so that a top wire at the minimum spacing keeps the trunks' double
# spacing, and the rest of met5 stays free for the top.
set abstract [file join $work_dir abstract.lef]
write_abstract_lef -bloat_occupied_layers $abstract

set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set grow [$met5 getSpacing]

proc lef_rect {xmin ymin xmax ymax} {
    set values [lmap value [list $xmin $ymin $xmax $ymax] {
        format %.3f [expr {$value / double($::dbu)}]
    }]
    return "        RECT  [join $values { }] ;"
}

foreach supply {VPWR VGND} {
    set straps($supply) {}
    foreach wire [[$block findNet $supply] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            lappend straps($supply) [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $straps($supply)]} { error "views: no met5 straps on $supply" }
}

set trunk_rects {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [$via getTopLayer] ne $met5} continue
        } elseif {[$shape getTechLayer] ne $met5} {
            continue
        }
        lappend trunk_rects [lef_rect \
            [expr {max([$shape xMin] - $grow, [$die xMin])}] [expr {max([$shape yMin] - $grow, [$die yMin])}] \
            [expr {min([$shape xMax] + $grow, [$die xMax])}] [expr {min([$shape yMax] + $grow, [$die yMax])}]]
    }
}
if {![llength $trunk_rects]} { error "views: no clock trunk wires on met5" }

set channel [open $abstract r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set output {}
set pin ""
set in_obs 0
set skipping 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} { set pin $name }
    if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {[regexp {^  OBS} $line]} { set in_obs 1 }

    if {$pin in {VPWR VGND}} {
        if {$line eq "    PORT"} {
            if {![info exists written_pin($pin)]} {
                lappend output $line "      LAYER met5 ;" {*}$straps($pin) "    END"
                set written_pin($pin) 1
            }
            set skipping 1
            continue
        }
        if {$skipping} {
            if {$line eq "    END"} { set skipping 0 }
            continue
        }
    }

    if {$in_obs && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
        set skipping [expr {$layer eq "met5"}]
        if {$skipping} {
            lappend output $line {*}[lmap rect $trunk_rects { string range $rect 3 end }]
            set trunks_written 1
            continue
        }
    } elseif {$in_obs && $skipping && [regexp {^\s+RECT } $line]} {
        continue
    } elseif {$in_obs && [regexp {^  END$} $line]} {
        set in_obs 0
        set skipping 0
    }
    lappend output $line
}
if {[array size written_pin] != 2} { error "views: the abstract has no VPWR and VGND pins" }
if {![info exists trunks_written]} { error "views: the abstract blocks nothing on met5" }

set channel [open [file join $view_dir $design_top.lef] w]
puts $channel [join $output "\n"]
close $channel
puts [format "views abstract: %d VPWR and %d VGND straps, %d met5 trunk obstructions" \
    [llength $straps(VPWR)] [llength $straps(VGND)] [llength $trunk_rects]]
