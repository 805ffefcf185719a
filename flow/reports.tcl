# ----------------------------------------------------------------------------
# reports.tcl - end-of-life timing reports, one corner and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set role       $::env(REPORTS_ROLE)
set mode       $::env(REPORTS_MODE)
set corner     $corner_name($role)
set path_count $::env(REPORTS_PATHS)

set final_def [file join $build_dir final final.def]
set spef      [file join $::env(REPORTS_SPEF_DIR) $corner.spef]
set out_dir   [file join $::env(REPORTS_DIR) ${mode}_$corner]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Only parasitics extracted from this very layout are taken. A missing file,
# or one older than the final DEF, stops the session, because the timer would
# otherwise take another layout's wires without a warning.
if {![file isfile $final_def]} {
    error "reports: no final layout at $final_def"
}
if {![file isfile $spef]} {
    error "reports: no parasitics at $spef, run sign-off on the final layout first"
}
if {[file mtime $spef] < [file mtime $final_def]} {
    error "reports: $spef is older than $final_def, run sign-off on the final layout again"
}

file mkdir $out_dir
foreach old [glob -nocomplain -directory $out_dir *.txt rows.tsv] { file delete $old }

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------------
# The DEF is the layout that sign-off extracted.
load_kit $role
read_def $final_def
read_spef $spef

# The port budgets count from the mean clock arrival at the port registers,
# which the constraints take from the extracted tree while they are read. The
# parasitics are then read once more, so that the loads that the constraints
# set on the outputs are timed.
set ::clock_tree_built 1
read_sdc [file join $repo_dir constraints $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# Drivers without parasitics are allowed only where their net has no load,
# such as unread inputs, open carry outputs and antenna loads. A loaded one
# means that the SPEF does not fit the layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open [file join $out_dir parasitics.txt] w]
puts $channel "$spef\n$annotation"
close $channel
set loaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line - name]} continue
    set net [[sta::find_pin $name] net]
    if {$net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    error "reports: [llength $loaded] loaded drivers have no parasitics in $spef, first [lindex $loaded 0]"
}

# ----------------------------------------------------------------------------
# Summary rows
# ----------------------------------------------------------------------------
set rows [open [file join $out_dir rows.tsv] w]

proc add_row {args} {
    puts $::rows [join [concat $::mode $::corner $args] "\t"]
}

set sram_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    dict set sram_cells [get_full_name $cell] 1
}
set macros [get_cells [dict keys $sram_cells]]

# A path touches an SRAM when one of its pins belongs to a macro, at the
# launch clock pin, the read data or the captured input.
proc through_sram {end} {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[dict exists $::sram_cells [get_full_name [$pin instance]]]} { return 1 }
    }
    return 0
}

# {slack sram endpoint} of the worst of the path ends, dashes for none. The
# ends of one search are read before the next search, which frees them.
proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { return {- 0 -} }
    list [format %.3f [get_property $worst slack]] [through_sram $worst] [get_full_name [get_property $worst endpoint]]
}

proc append_line {path text} {
    set channel [open $path a]
    puts $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Worst paths of every group
# ----------------------------------------------------------------------------
set path_options [list -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
report_checks -path_delay max {*}$path_options > [file join $out_dir setup.txt]
report_checks -path_delay min {*}$path_options > [file join $out_dir hold.txt]

# Each clock names the group of the paths that it captures. The timer adds
# groups of its own for asynchronous pins, bounded paths and clock gates.
set path_groups {}
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {asynchronous {path delay} {gated clock}}] {
    if {[sta::is_path_group_name $group]} { lappend path_groups $group }
}

foreach {check side} {setup max hold min} {
    foreach group $path_groups {
        set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} { add_row group $group $check {*}[worst_end $ends] }
    }
    set worst {- 0 -}
    foreach direction {-from -to} {
        set found [worst_end [find_timing_paths -path_delay $side $direction $macros -group_path_count 1 -endpoint_path_count 1]]
        if {[lindex $found 0] ne "-" && ([lindex $worst 0] eq "-" || [lindex $found 0] < [lindex $worst 0])} {
            set worst $found
        }
    }
    add_row group "SRAM paths" $check {*}$worst
}

# ----------------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------------
# Port lists follow the names of the interface document. Inputs are timed
# from their ports, outputs to them.
set interfaces [list \
    pixel_in   from [get_ports -quiet pix_in_*] \
    pixel_out  to   [get_ports -quiet pix_out_*] \
    axi_in     from [get_ports -quiet -filter "direction == input" s_axi_*] \
    axi_out    to   [get_ports -quiet -filter "direction == output" s_axi_*] \
    result_in  from [get_ports -quiet -filter "direction == input" res_*] \
    result_out to   [get_ports -quiet -filter "direction == output" res_*] \
    scan_in    from [get_ports -quiet scan_in*] \
    scan_out   to   [get_ports -quiet scan_out*]]

set port_file [file join $out_dir ports.txt]
close [open $port_file w]
foreach {interface direction ports} $interfaces {
    if {![llength $ports]} { error "reports: no ports of interface $interface" }
    foreach {check side} {setup max hold min} {
        append_line $port_file "==== $interface, [llength $ports] ports, $check"
        report_checks -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock -digits 3 >> $port_file
        set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        add_row port $interface $check {*}[worst_end $ends] [llength $ports]
    }
}

# A port path that touched an SRAM would make a figure of the timing model
# an estimate. Every search that finds one is counted.
set macro_pins [get_pins -of_objects $macros]
set searches [list \
    [list -from [all_inputs] -through $macro_pins] \
    [list -from [all_inputs] -to $macros] \
    [list -from $macros -to [all_outputs]] \
    [list -through $macro_pins -to [all_outputs]]]
set touching 0
foreach search $searches {
    foreach side {max min} {
        incr touching [llength [find_timing_paths {*}$search -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
    }
}
add_row sram_ports $touching

# ----------------------------------------------------------------------------
# core_clk latency and skew
# ----------------------------------------------------------------------------
# The skew is reported for every clock, since OpenSTA's report_clock_skew
# of this release fails when -clocks is given. The core_clk sections are
# read back for the summary.
set clock_file [file join $out_dir clocks.txt]
report_clock_latency -clocks [get_clocks core_clk] -digits 3 > $clock_file
report_clock_skew -setup -digits 3 >> $clock_file
report_clock_skew -hold  -digits 3 >> $clock_file

set channel [open $clock_file r]
set text [read $channel]
close $channel

# Rising edge of the registers, early minimum and late maximum
if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text - latency_min latency_max]} {
    error "reports: no core_clk latency in $clock_file"
}
# Each skew section opens with a line that names its clock.
set clock ""
foreach line [split $text "\n"] {
    regexp {^Clock (\S+)$} $line - clock
    if {$clock eq "core_clk" && [regexp {^\s*(-?[0-9.]+) (setup|hold) skew$} $line - value side]} {
        set skew($side) $value
    }
}
foreach side {setup hold} {
    if {![info exists skew($side)]} { error "reports: no core_clk $side skew in $clock_file" }
}

# axi_aclk leaves at the phase of the divider, behind the clock gate and the
# forwarding path. Its rising edge at the port counts from the core_clk edge
# that the gate passes.
with_output_to_variable arrivals { report_arrival [get_ports axi_aclk] -digits 3 }
append_line $clock_file "\naxi_aclk at its port\n$arrivals"
if {![regexp {\(axi_aclk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrivals - forward_early forward_late]} {
    error "reports: no rising arrival of axi_aclk at its port"
}
add_row clock core_clk $latency_min $latency_max $skew(setup) $skew(hold) $forward_early $forward_late

# ----------------------------------------------------------------------------
# Transition, capacitance and fanout
# ----------------------------------------------------------------------------
set electrical_file [file join $out_dir electrical.txt]
set violator_file   [file join $out_dir electrical_violators.txt]
report_check_types -max_slew -max_capacitance -max_fanout -digits 3 > $electrical_file
report_check_types -max_slew -max_capacitance -max_fanout -digits 3 -verbose >> $electrical_file
report_check_types -max_slew -max_capacitance -max_fanout -digits 3 -violators > $violator_file

# Table rows are {pin limit value slack (MET|VIOLATED)}, under a title line
# of their kind. The first row of a kind is its worst.
proc check_rows {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kind ""
    set found {}
    foreach line $lines {
        if {[regexp {^max (slew|capacitance|fanout)$} $line - name]} {
            set kind $name
            continue
        }
        if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
                               $line - pin limit value slack]} {
            dict lappend found $kind [list $pin $limit $value $slack]
        }
    }
    return $found
}

set worst [check_rows $electrical_file]
set violators [check_rows $violator_file]
foreach kind {slew capacitance fanout} {
    if {![dict exists $worst $kind]} {
        add_row electrical $kind - - - - 0
        continue
    }
    set count [expr {[dict exists $violators $kind] ? [llength [dict get $violators $kind]] : 0}]
    add_row electrical $kind {*}[lindex [dict get $worst $kind] 0] $count
}

close $rows
puts "reports: $mode $corner written to $out_dir"
