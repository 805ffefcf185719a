# ----------------------------------------------------------------------------
# setup.tcl - kit paths, corners and run-time macro views
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]]
set repo_dir [file dirname $flow_dir]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top   fgs_tracker
set build_dir    [file join $repo_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]]
set kit_copy_dir [file join $build_dir kit]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set pdk_dir       [file join $::env(PDK_ROOT) sky130A]
set platform_dir  [file join $::env(FLOW_HOME) platforms sky130hd]
set cell_lib_dir  [file join $pdk_dir libs.ref sky130_fd_sc_hd lib]
set sram_dir      [file join $pdk_dir libs.ref sky130_sram_macros]

set tech_lef      [file join $platform_dir lef sky130_fd_sc_hd.tlef]
set cell_lef      [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]

set sram_masters  {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Corners by role, named as the Liberty files end
set corner_name(slow)    ss_100C_1v60
set corner_name(typical) tt_025C_1v80
set corner_name(fast)    ff_n40C_1v95

set site_name     unithd
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master    sky130_fd_sc_hd__conb_1

# Cells whose nitride poly cut comes too near one side. Abutted to some
# neighbours (o21ai_0 on the left of and2_0, for example) the cuts stand
# 0.16 um apart against the 0.27 um of rule npc.2, so every placement keeps
# a free site on both sides of them. Every pair of the library's cells that
# breaks the rule when abutted holds one of these two.
set npc_edge_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

set fill_masters  {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Routing layers: signals below met5, which carries power and clock trunks
set signal_layers met1-met4
set clock_layers  met3-met5

# Cells that no step may use: probes, bleeders, keep-alive and isolation cells
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# ----------------------------------------------------------------------------
# Run-time copies of the SRAM views
# ----------------------------------------------------------------------------
# The kit's Liberty limits address and mask pins to 0.04 ns, which no cell
# meets and which stops repair. The copy drops that limit, and the SDC's
# transition limit holds those pins instead.
# The kit's LEF carries no antenna data, so the router would never protect the
# macro inputs. The copy gives each input pin a gate area of 0.06 um2.
file mkdir $kit_copy_dir

proc write_if_changed {path text} {
    if {[file exists $path]} {
        set channel [open $path r]
        set old [read $channel]
        close $channel
        if {$old eq $text} return
    }
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

foreach master $sram_masters {
    set channel [open [file join $sram_dir lib ${master}_TT_1p8V_25C.lib] r]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text
    write_if_changed [file join $kit_copy_dir ${master}_TT_1p8V_25C.lib] $text

    set channel [open [file join $sram_dir lef ${master}.lef] r]
    set lines [split [read $channel] "\n"]
    close $channel
    set output {}
    foreach line $lines {
        lappend output $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend output "      ANTENNAGATEAREA 0.06 ;"
        }
    }
    write_if_changed [file join $kit_copy_dir ${master}.lef] [join $output "\n"]
}

set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_libs [file join $kit_copy_dir ${master}_TT_1p8V_25C.lib]
    lappend sram_lefs [file join $kit_copy_dir ${master}.lef]
}

proc cell_lib {role} {
    file join $::cell_lib_dir sky130_fd_sc_hd__$::corner_name($role).lib
}

# ----------------------------------------------------------------------------
# Session loading
# ----------------------------------------------------------------------------
# One corner a session, since the derates of the long-life setup depend on the
# corner's role and OpenSTA sets them for the whole session.
proc load_kit {role} {
    set ::env(SIGNOFF_ROLE) $role
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs { read_lef $lef }
    read_liberty [cell_lib $role]
    foreach lib $::sram_libs { read_liberty $lib }
}

# A stage's folder under the build, with the flow's query procedures and the
# slow corner loaded, or the libraries of every role in roles
proc open_stage {name {roles slow}} {
    foreach library {query regions scan} {
        uplevel #0 [list source [file join $::flow_dir $library.tcl]]
    }
    set folder [file join $::build_dir $name]
    file mkdir $folder
    if {[llength $roles] == 1} {
        load_kit $roles
    } else {
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach lef $::sram_lefs { read_lef $lef }
        foreach role $roles { read_liberty [cell_lib $role] }
        foreach lib $::sram_libs { read_liberty $lib }
    }
    return $folder
}

# One timing scene for each {mode role} pair, each with a mode of its own,
# because the long-life derates of a role hold for a whole mode. Sourcing
# again after the clock tree refreshes the port budgets.
set scene_modes {{func slow} {func fast} {shift slow} {shift fast}}

proc read_scene_constraints {} {
    foreach pair $::scene_modes {
        lassign $pair mode role
        set ::env(SIGNOFF_ROLE) $role
        read_sdc -mode ${mode}_$role [file join $::repo_dir constraints $mode.sdc]
    }
    if {[info exists ::scenes_defined]} return
    set ::scenes_defined 1
    foreach pair $::scene_modes {
        lassign $pair mode role
        define_scene ${mode}_$role -mode ${mode}_$role -liberty [list [cell_lib $role] {*}$::sram_libs]
    }
}

proc set_kit_rc {} {
    source [file join $::platform_dir setRC.tcl]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst slack, failing sum and count of setup and hold in each scene, with
# the worst endpoint
proc write_timing_figures {path} {
    set report [open $path w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {side check} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -scenes $name -group_path_count 1] {
                if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
            }
            if {$worst eq ""} {
                puts $report [format "%-11s %-5s no paths" $name $check]
                continue
            }
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $side -scenes $name -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
                incr failing
            }
            puts $report [format "%-11s %-5s wns %7.3f  tns %9.3f  failing %5d  worst %s" $name $check \
                [sta::time_sta_ui [$worst slack]] $total $failing [get_full_name [$worst pin]]]
        }
    }
    close $report
}

# RC rules of the kit's extraction for each role
set rc_rules(slow)    [file join $pdk_dir libs.tech openlane rules.openrcx.sky130A.max.calibre]
set rc_rules(fast)    [file join $pdk_dir libs.tech openlane rules.openrcx.sky130A.min.calibre]
set rc_rules(typical) [file join $pdk_dir libs.tech openlane rules.openrcx.sky130A.nom.calibre]

# Parasitics of the routed wires, with the kit's maximum RC rules for the
# slow scenes and its minimum ones for the fast scenes, as sign-off takes
# them. OpenROAD's extractor reads a DEF of the design, one process for each
# role, because the router's own extraction found 20% less coupling and 10%
# less resistance on long nets, and a path that it passed by 0.05 ns missed
# by 0.30 ns at sign-off.
proc read_routed_parasitics {folder} {
    set def [file join $folder extract.def]
    write_def $def
    set command {}
    foreach role {slow fast} {
        set spef [file join $folder $role.spef]
        file delete $spef
        append command "EXTRACT_ROLE=$role EXTRACT_DEF=$def EXTRACT_SPEF=$spef " \
            "openroad -exit -no_splash [file join $::flow_dir extract.tcl] " \
            "> [file join $folder extract_$role.log] 2>&1 & "
    }
    exec sh -c "$command wait"
    foreach role {slow fast} {
        if {![file exists [file join $folder $role.spef]]} {
            error "no $role parasitics, see [file join $folder extract_$role.log]"
        }
    }
    file delete $def
    foreach pair $::scene_modes {
        lassign $pair mode role
        read_spef -corner ${mode}_$role [file join $folder $role.spef]
    }
}

# Global route overflow, router violations, antenna violations and cell
# area of a routed stage, from its reports in folder
proc routed_figures {folder antennas {suffix ""}} {
    set counts {}
    foreach report [list congestion.rpt check_drc$suffix.rpt] {
        set count 0
        if {[file exists [file join $folder $report]]} {
            set channel [open [file join $folder $report] r]
            set count [regexp -all -line {^violation type} [read $channel]]
            close $channel
        }
        lappend counts $count
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in [concat $::fill_masters [list $::tap_master]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    format "overflow %d  drc %d  antenna %d  cell_area_um2 %.0f" {*}$counts $antennas $area
}

# Layer ranges of the trunk and signal nets, where the tools hold them by
# their own command. Repair and antenna cures make new nets, so this runs
# again before each detailed route.
proc hold_routing_layers {} {
    if {[info exists ::env(FLOW_TRUNK_HOOK)]} {
        uplevel #0 [list source [file join $::repo_dir $::env(FLOW_TRUNK_HOOK)]]
    }
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
    set open {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
    }
    return $open
}
