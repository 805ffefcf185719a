# ----------------------------------------------------------------------------
# place.tcl - placement, scan stitching and repair at the slow corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage_dir [open_stage place]

read_db [file join $build_dir pdn pdn.odb]
read_sdc [file join $repo_dir constraints func.sdc]
set_kit_rc
set_dont_use $dont_use_cells
set_thread_count 8
set block [ord::get_db_block]

set_placement_padding -masters $npc_edge_masters -left 1 -right 1

# ----------------------------------------------------------------------------
# Read flops
# ----------------------------------------------------------------------------
# Read data leaves a macro only after the falling edge, and a data output may
# drive 27.6 fF. Each read flop, and the enable multiplexer in front of it,
# is put beside its pin and held there through global placement: on the read
# edge in the flop strip, on a write edge just past the keep-out. Flops of
# neighbouring bits take rows in turn, so that they do not overlap.
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set read_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [macro_sides $inst] counts read
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} continue
        lassign [iterm_box $iterm] x0 y0 x1 y1
        set side [outline_side $inst [list $x0 $y0 $x1 $y1]]
        if {$side eq $read} {
            set clear 0.5
        } else {
            set clear [expr {[dict get $counts $side] > 10 ? 40.5 : 20.5}]
        }
        set clear [expr {round($clear * $dbu)}]
        set step [expr {($bit % 3) * $row_height}]
        set cells [register_loads [$iterm getNet] 1]
        foreach loaded [[$iterm getNet] getITerms] {
            if {![$loaded isOutputSignal] && ![[[$loaded getInst] getMaster] isBlock]} { lappend cells [$loaded getInst] }
        }
        set lane 0
        foreach cell [lsort -unique $cells] {
            set width  [[$cell getMaster] getWidth]
            set height [[$cell getMaster] getHeight]
            set offset [expr {$clear + $step + $lane * 3 * $row_height}]
            switch $side {
                north { set x [expr {($x0 + $x1) / 2}]; set y [expr {[$outline yMax] + $offset}] }
                south { set x [expr {($x0 + $x1) / 2}]; set y [expr {[$outline yMin] - $offset - $height}] }
                east  { set x [expr {[$outline xMax] + $clear + $lane * $width}]; set y [expr {($y0 + $y1) / 2}] }
                west  { set x [expr {[$outline xMin] - $clear - ($lane + 1) * $width}]; set y [expr {($y0 + $y1) / 2}] }
            }
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            lappend read_cells $cell
            incr lane
        }
    }
}
puts "place: [llength $read_cells] read flops and their multiplexers held beside the data outputs"

# ----------------------------------------------------------------------------
# Top of the core_clk tree
# ----------------------------------------------------------------------------
# Its cells take their sites before the other cells are placed.
source [file join $flow_dir clock_top.tcl]
clock_top::build $block

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Routability weighs in, because the timing-driven spread alone packed
# logic into the read-flop strips and the east strip, and global routing of
# the narrow channels beside them overflowed by up to 340%.
# The timing-driven placer keeps the buffers of its repair. A synchronizer's
# first stage keeps its net straight to the second stage, which the scan
# stitching below pairs it by: on layout B44 the placer buffered that net
# of the core reset synchronizer, and the stitching stopped.
set sync_nets {}
foreach inst [$block getInsts] {
    if {![regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend sync_nets $net
}
puts "place: [llength $sync_nets] synchronizer first-stage nets kept from repair during global placement"
global_placement -timing_driven -routability_driven -density 0.58
foreach net $sync_nets { $net setDoNotTouch 0 }
foreach cell $read_cells { $cell setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains [scan_stitch $block]
set channel [open [file join $stage_dir scan_chains.txt] w]
puts $channel $chains
close $channel

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open [file join $stage_dir place.txt] w]
foreach clock {core_clk axi_clk axi_aclk pix_clk} {
    set worst ""
    set total 0.0
    set endpoints 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
        incr endpoints
    }
    if {$worst eq ""} { set worst NaN }
    puts $report [format "%-10s worst slack %8.3f  tns %10.3f  endpoints %6d" $clock $worst $total $endpoints]
}
dict for {name figures} [region_densities $block] {
    lassign $figures cells rows channel
    puts $report [format "region %-7s cells %10.0f  placeable %10.0f  density %5.1f%%  channel repeaters %8.0f" \
        $name $cells $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] $channel]
}
close $report
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $stage_dir paths.txt]

write_db  [file join $stage_dir place.odb]
write_def [file join $stage_dir place.def]
