# ----------------------------------------------------------------------------
# pdn.tcl - power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage_dir [open_stage pdn]

read_db [file join $build_dir floorplan floorplan.odb]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# Cells and macros share one pair of nets.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# met1 rails, met4 straps between the macros, met5 straps across the whole
# die. The met5 straps run out to the west and east edges, where the supply
# is fed. On met5 a VGND and a VPWR strap of twice the usual width stand side
# by side every 54.4 um. That leaves bands of 46.4 um for the clock trunks,
# six corridors each at the trunks' doubled spacing from the straps, where
# single straps every 13.6 um left room for one. The offset puts the first
# corridor of each band on a met5 track.
define_pdn_grid -name core -voltage_domains CORE -pins {met5}
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core -layer met5 -width 3.20 -spacing 1.60 -pitch 54.40 -offset 2.70 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Upright macros
# ----------------------------------------------------------------------------
# Their met4 supply bars run north-south and meet the met5 straps.
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -orient {R0 MX R180 MY} \
    -cells {sky130_sram_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {met4 met5}

# ----------------------------------------------------------------------------
# Turned maps
# ----------------------------------------------------------------------------
# Turned by 90 degrees, the maps' met4 supply bars run west-east beside the
# met5 straps and meet none of them. The core straps are kept off the maps,
# and a met5 strap is laid along each bar afterwards.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set met4  [$tech findLayer met4]
set met5  [$tech findLayer met5]

set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lappend turned $inst
    }
}

set clearance [expr {round(3.0 * $dbu)}]
set core_left [[$block getCoreArea] xMin]
set map_blocks {}
foreach inst $turned {
    set box [$inst getBBox]
    lappend map_blocks [odb::dbObstruction_create $block $met5 \
        0 [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

pdngen

foreach blockage $map_blocks { odb::dbObstruction_destroy $blockage }

# Bar straps run from the die's west edge, where they are fed, to the east
# side of the map, and take vias to the bars and to the core's met4 straps.
set via [$tech findVia M4M5_PR]
set via_pitch [expr {round(3.2 * $dbu)}]

proc met4_boxes {net} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} { lappend boxes $box }
        }
    }
    return $boxes
}

proc add_vias {wire via x0 x1 y pitch} {
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
        odb::dbSBox_create $wire $via $x $y STRIPE
    }
}

foreach inst $turned {
    set east [[$inst getBBox] xMax]
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wire [odb::dbSWire_create $net ROUTED]
        set core_straps [met4_boxes $net]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} continue
                set bar [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                [$inst getTransform] apply $bar
                if {[$bar dx] < [$bar dy]} continue
                set y0 [$bar yMin]
                set y1 [$bar yMax]
                set middle [expr {($y0 + $y1) / 2}]
                odb::dbSBox_create $wire $met5 0 $y0 $east $y1 STRIPE
                add_vias $wire $via [$bar xMin] [$bar xMax] $middle $via_pitch
                foreach strap $core_straps {
                    if {[$strap xMax] > $east || [$strap yMin] > $y0 || [$strap yMax] < $y1} continue
                    odb::dbSBox_create $wire $via [expr {([$strap xMin] + [$strap xMax]) / 2}] $middle STRIPE
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------
check_power_grid -net VPWR
check_power_grid -net VGND

write_db  [file join $stage_dir pdn.odb]
write_def [file join $stage_dir pdn.def]
