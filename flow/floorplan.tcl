# ----------------------------------------------------------------------------
# floorplan.tcl - outline, macro columns, keep-outs, channels and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage_dir [open_stage floorplan]

read_verilog [file join $build_dir synth synth.v]
link_design $design_top
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops replace plain ones before sizing, so that the outline allows
# for their area.
scan_swap_flops $block

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four columns from west to east. The lane column width is the one free
# size, set so that the standard cells of the first synthesis fill 56% of the
# placeable core (derived in the plan's floorplan section).
set core_margin   10.0
set lane_width    635.0
set stack_height  2100.0

# The maps' write edges face west: 40 um of keep-out and a 20 um strip for
# their port 0 read flops. The read-flop strip beside the maps' read edges is
# 28 um wide and the channel east of it 58 um, so that the front end stays
# within its density budget at placement: at 26 and 60 um it held 65.2% on
# layout B73, and at 28 and 58 um 64.1% on layout B77.
set map_west_gap  60.0
set strip_width   28.0
set side_keepout  20.0
set heavy_keepout 40.0
set read_strip    25.0
set window_gap    110.0
set corridor      150.0
set channel_read  90.0
set channel_write 130.0
set psf_between   60.0
set east_strip    30.0
# Routing channel between the maps' read strips and the window buffers. The
# maps' read ports, the front end's links to its strips and the core_clk
# trunks share it, and at 40 um global routing asked for up to 186% of
# its tracks there.
set map_channel   58.0

set map_master  [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set win_master  [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set map_long    [expr {[$map_master getWidth]  / double($dbu)}]
set map_short   [expr {[$map_master getHeight] / double($dbu)}]
set win_width   [expr {[$win_master getWidth]  / double($dbu)}]
set win_height  [expr {[$win_master getHeight] / double($dbu)}]

set front_width  [expr {$map_west_gap + $map_short + $strip_width + $map_channel}]
set window_width [expr {$side_keepout + $win_width + $side_keepout}]
set psf_width    [expr {$side_keepout + 2 * $map_long + $psf_between + $side_keepout + $east_strip}]
set core_width   [expr {$front_width + $window_width + $lane_width + $psf_width}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$stack_height + 2 * $core_margin}]

if {$die_width * $die_height > 7.0e6} {
    error "floorplan: die of [format %.0f $die_width] x [format %.0f $die_height] um exceeds 7 mm2"
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $platform_dir make_tracks.tcl]

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macro placement helpers
# ----------------------------------------------------------------------------
proc find_macro {name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro instance under $name"
}

# The kit's macros route best with the top edge 0.8 um above a 6.9 um line.
proc snap_bottom {bottom height} {
    set top [expr {round(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    expr {$top - $height}
}

proc place_macro_at {name orient left bottom {read_side ""}} {
    set inst [find_macro $name]
    $inst setOrient $orient
    set height [expr {[[$inst getBBox] getDY] / double($::dbu)}]
    set bottom [snap_bottom $bottom $height]
    set site 0.46
    set left [expr {$::core_left + round(($left - $::core_left) / $site) * $site}]
    $inst setLocation [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}]
    $inst setPlacementStatus FIRM
    lassign [macro_sides $inst] counts read
    if {$read_side ne "" && $read ne $read_side} {
        error "floorplan: $name in $orient reads on its $read side, not $read_side"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# PSF block
# ----------------------------------------------------------------------------
# Rows from the north: MX, R0, MX, R0. Read edges of the first pair face
# channel A, those of the second pair channel C, and write edges face channel
# B and the outer edges.
set psf_west  [expr {$core_right - $psf_width + $side_keepout}]
set psf_east  [expr {$psf_west + $map_long + $psf_between}]
set stack     [expr {2 * $heavy_keepout + 4 * $map_short + 2 * $channel_read + $channel_write}]
set row4      [expr {$core_bottom + ($stack_height - $stack) / 2 + $heavy_keepout}]
set row3      [expr {$row4 + $map_short + $channel_read}]
set row2      [expr {$row3 + $map_short + $channel_write}]
set row1      [expr {$row2 + $map_short + $channel_read}]
set channel_b [expr {$row3 + $map_short + $channel_write / 2}]

set psf_place {
    psf_bank0 MX west 1   psf_bank1 MX east 1
    psf_bank2 R0 west 2   psf_bank3 R0 east 2
    psf_bank4 MX west 3   psf_bank5 MX east 3
    psf_bank6 R0 west 4   psf_bank7 R0 east 4
}
foreach {name orient column row} $psf_place {
    set read [expr {$orient eq "MX" ? "south" : "north"}]
    place_macro_at $name $orient [set psf_$column] [set row$row] $read
}

# ----------------------------------------------------------------------------
# Window buffers
# ----------------------------------------------------------------------------
# Pairs of MX over R0 with read edges across a gap, and the write edges of
# the middle two across the corridor that the pass-through bus follows, level
# with channel B.
set window_left [expr {$core_left + $front_width + $side_keepout}]
set win_row2    [expr {$channel_b - $corridor / 2 - $win_height}]
set win_row3    [expr {$win_row2 - $window_gap - $win_height}]
set win_row1    [expr {$channel_b + $corridor / 2}]
set win_row0    [expr {$win_row1 + $win_height + $window_gap}]
place_macro_at win_buf0 MX $window_left $win_row0 south
place_macro_at win_buf1 R0 $window_left $win_row1 north
place_macro_at win_buf2 MX $window_left $win_row2 south
place_macro_at win_buf3 R0 $window_left $win_row3 north

# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------
# The maps are turned so that their read edges face east, over the flop strip
# and towards the window buffers.
set map_left [expr {$core_left + $map_west_gap}]
set map_inst [find_macro dark_map]
foreach orient {R90 R270 MXR90 MYR90} {
    $map_inst setOrient $orient
    if {[lindex [macro_sides $map_inst] 1] eq "east"} break
}
set map_orient [$map_inst getOrient]
place_macro_at dark_map $map_orient $map_left [expr {$core_top - $heavy_keepout - $map_long}] east
place_macro_at flat_map $map_orient $map_left [expr {$core_bottom + $heavy_keepout}] east

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows are removed from each macro's keep-out: 40 um on sides with more than
# ten pins, 20 um on the others, none on the read edge, whose flops stand in
# the strip beside it. A keep-out that would leave less than 14 um to the core
# edge, too little for a tap, runs on to the edge.
set keepouts {}
set edge_strips {}
set strip_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [macro_sides $inst] counts read
    set box [$inst getBBox]
    set edge(west)  [expr {[$box xMin] / double($dbu)}]
    set edge(east)  [expr {[$box xMax] / double($dbu)}]
    set edge(south) [expr {[$box yMin] / double($dbu)}]
    set edge(north) [expr {[$box yMax] / double($dbu)}]
    foreach side {west east south north} {
        if {$side eq $read} {
            set margin 0.0
        } elseif {[dict get $counts $side] > 10} {
            set margin $heavy_keepout
        } else {
            set margin $side_keepout
        }
        set sign [expr {$side in {west south} ? -1 : 1}]
        set limit [expr {$side eq "west" ? $core_left : $side eq "east" ? $core_right : $side eq "south" ? $core_bottom : $core_top}]
        set reach [expr {$edge($side) + $sign * $margin}]
        if {abs($limit - $reach) < 14.0} { set reach $limit }
        set out($side) $reach
        if {$margin == $heavy_keepout && $reach != $limit && abs($limit - $reach) < 40.0} {
            lappend edge_strips [list $side $reach $limit]
        }
    }
    foreach strip $edge_strips {
        lassign $strip side reach limit
        if {$side in {west east}} {
            lappend strip_boxes [list [expr {min($reach, $limit)}] $edge(south) [expr {max($reach, $limit)}] $edge(north)]
        } else {
            lappend strip_boxes [list $edge(west) [expr {min($reach, $limit)}] $edge(east) [expr {max($reach, $limit)}]]
        }
    }
    set edge_strips {}
    lappend keepouts [list $out(west) $out(south) $out(east) $out(north)]
    $inst setPlacementStatus FIRM
}

# Row pieces outside every keep-out; a piece under 14 um would get no tap.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    set pieces [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y1 <= $low || $y0 >= $high} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece a b
            if {$x1 <= $a || $x0 >= $b} { lappend cut $piece; continue }
            if {$x0 > $a} { lappend cut [list $a $x0] }
            if {$x1 < $b} { lappend cut [list $x1 $b] }
        }
        set pieces $cut
    }
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    foreach piece $pieces {
        lassign $piece a b
        set first [expr {int(ceil(($a - $core_left) / $site_width - 1e-6))}]
        set last  [expr {int(floor(($b - $core_left) / $site_width + 1e-6))}]
        set count [expr {$last - $first}]
        if {$count * $site_width < 14.0} continue
        set x [expr {round(($core_left + $first * $site_width) * $dbu)}]
        odb::dbRow_create $block ROW_[incr row_index] $site $x $y $orient HORIZONTAL $count [$site getWidth]
    }
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# Soft blockages keep global placement out of the routing channels while
# repair may still put buffers there. Flop strips beside read edges stay open.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block \
        [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    $blockage setSoft
}

proc macro_box {name} {
    set box [[find_macro $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

# PSF channels A and C between the read strips, channel B between keep-outs
lassign [macro_box psf_bank0] a_left a_bottom
lassign [macro_box psf_bank3] - - a_right a_top
lassign [macro_box psf_bank5] - - - b_top_edge
lassign [macro_box psf_bank4] - c_bottom
lassign [macro_box psf_bank7] - - c_right c_top
set psf_span_left  [expr {$a_left - $side_keepout}]
set psf_span_right [expr {$c_right + $side_keepout}]
soft_blockage $psf_span_left [expr {$a_top + $read_strip}] $psf_span_right [expr {$a_bottom - $read_strip}]
soft_blockage $psf_span_left [expr {$c_top + $read_strip}] $psf_span_right [expr {$c_bottom - $read_strip}]
lassign [macro_box psf_bank2] - b_low - -
soft_blockage $psf_span_left [expr {$b_top_edge + $heavy_keepout}] $psf_span_right [expr {$b_low - $heavy_keepout}]

# Channel between the two PSF columns
lassign [macro_box psf_bank0] - - west_column_edge -
lassign [macro_box psf_bank1] east_column_edge - - -
soft_blockage [expr {$west_column_edge + $side_keepout}] $core_bottom [expr {$east_column_edge - $side_keepout}] $core_top

# Strips between a write edge's keep-out and the core edge hold that port's
# read flops, which are put there by hand before legalization.
foreach box $strip_boxes { soft_blockage {*}$box }

# Channel between the maps' read strips and the window buffers
soft_blockage [expr {$core_left + $front_width - $map_channel}] $core_bottom \
              [expr {$core_left + $front_width}] $core_top

# Window-buffer corridor
lassign [macro_box win_buf1] window_x0 corridor_top
lassign [macro_box win_buf2] - - window_x1 corridor_bottom
soft_blockage [expr {$window_x0 - $side_keepout}] [expr {$corridor_bottom + $heavy_keepout}] \
              [expr {$window_x1 + $side_keepout}] [expr {$corridor_top - $heavy_keepout}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin group is centred on the unit that it serves. Bit k of the pixel
# bus enters and leaves at the same height, level with channel B, so that the
# pass-through runs straight across the die.
proc ports_like {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lsort -dictionary $found
}

proc place_pin_row {names edge centre pitch} {
    set count [llength $names]
    set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
    set layer [expr {$edge in {west east} ? "met3" : "met2"}]
    set die [$::block getDieArea]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($::dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($::dbu)}] $along] }
            south { set location [list $along [expr {[$die yMin] / double($::dbu)}]] }
            north { set location [list $along [expr {[$die yMax] / double($::dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set pixel_in  [concat [ports_like pix_in_side*]  [ports_like pix_in_data*]]
set pixel_out [concat [ports_like pix_out_side*] [ports_like pix_out_data*]]
place_pin_row $pixel_in  west $channel_b 0.68
place_pin_row $pixel_out east $channel_b 0.68
place_pin_row {pix_clk pix_rst_n} west [expr {$channel_b - 60.0}] 2.72

set lane_centre [expr {$core_left + $front_width + $window_width + $lane_width / 2}]
set north_pins [concat {core_clk core_rst_n axi_aclk} [ports_like res_*] [ports_like s_axi_*]]
place_pin_row $north_pins north $lane_centre 1.38
place_pin_row [concat {scan_en scan_mode} [ports_like scan_in*] [ports_like scan_out*]] south $lane_centre 1.38

# ----------------------------------------------------------------------------
# Taps and results
# ----------------------------------------------------------------------------
tapcell -distance 14 -tapcell_master $tap_master

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set placeable 0.0
dict for {name figures} [region_densities $block] {
    set placeable [expr {$placeable + [lindex $figures 1]}]
}

set report [open [file join $stage_dir floorplan.txt] w]
puts $report [format "die_um            %.2f x %.2f" $die_width $die_height]
puts $report [format "die_area_mm2      %.3f" [expr {$die_width * $die_height / 1e6}]]
puts $report [format "map_orient        %s" $map_orient]
puts $report [format "cell_area_um2     %.0f" $cell_area]
puts $report [format "placeable_um2     %.0f" $placeable]
puts $report [format "utilization_pct   %.1f" [expr {100.0 * $cell_area / $placeable}]]
puts $report [format "lane_width_for_56 %.1f" [expr {$lane_width + ($cell_area / 0.56 - $placeable) / ($core_top - $core_bottom)}]]
close $report

write_db  [file join $stage_dir floorplan.odb]
write_def [file join $stage_dir floorplan.def]
