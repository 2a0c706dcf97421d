# ============================================================================
# flat_timing.tcl  Flat routed timing of one level, mode and corner
# ============================================================================

set level  $::env(FLAT_LEVEL)
set out    $::env(FLAT_OUT)

set_thread_count $::env(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Kit of one corner
# ----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}

# The macro's typical view stands in at both corners, under the SDC's derate
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Gate netlists and routed parasitics
# ----------------------------------------------------------------------------

# The partitions link as their own gate netlists, never as timing views.
# The hierarchy is kept because read_spef -path refuses a flat link, where
# a partition's port nets no longer end at its boundary.
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $level

# A net that the files name but the netlist lacks, or one read twice, only
# warns, so the warnings are kept and counted.
set spef_log ""
tee -variable spef_log -append -quiet [list read_spef $::env(FLAT_SPEF)]
foreach {path spef} $::env(FLAT_BLOCK_SPEFS) {
    tee -variable spef_log -append -quiet [list read_spef -path $path $spef]
}
set spef_warnings [regexp -all -nocase -line -inline {^.*warning.*$} $spef_log]
set record [open $out.spef.rpt w]
puts $record [join $spef_warnings \n]
close $record

# A driver with no load, such as an unused adder carry, has no wire and
# no parasitics, and is left out of the count.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set record [open $out.annotation.rpt w]
puts $record $annotation
close $record
set unannotated {}
set partial {}
set list none
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated} $line]} {
        set list unannotated
    } elseif {[regexp {^Found (\d+) partially} $line]} {
        set list partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $list ne "none"} {
        set pin [get_pins $name]
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
        if {$list eq "partial" || [llength $loads] + [llength $ports] > 0} {
            lappend $list $name
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# The graph is timed once before the SDC, so that the constraints' own log
# holds nothing but what reading them printed.
report_tns

# The port delays then count from the flat mean arrival, which includes
# every partition's registers and so differs from the level's own run.
set ::clock_tree_built 1
tee -variable sdc_log -quiet [list read_sdc $::env(FLAT_SDC)]
puts $sdc_log
if {[regexp -nocase -line {^.*(warning|error).*$} $sdc_log line]} {
    error "constraints: $line"
}
set_propagated_clock [all_clocks]

check_setup -verbose > $out.check_setup.rpt

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out.hold.rpt

# Worst setup and hold at the clock gate enables, with the gate's own checks
set enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "ENA"} {
            lappend enables $pin
        }
    }
}
set record [open $out.gate_enable.rpt w]
puts $record "clock gate enables: [llength $enables]"
close $record
if {$enables ne {}} {
    report_checks -path_delay max -to $enables -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $out.gate_enable.rpt
    report_checks -path_delay min -to $enables -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $out.gate_enable.rpt
}

set figures [open $out.figures.new w]
puts $figures "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $figures "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $figures "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $figures "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
puts $figures "endpoints [sta::endpoint_count]"
puts $figures "setup_violations [sta::endpoint_violation_count max]"
puts $figures "hold_violations [sta::endpoint_violation_count min]"
puts $figures "spef_warnings [llength $spef_warnings]"
puts $figures "unannotated_drivers [llength $unannotated]"
puts $figures "partly_annotated_drivers [llength $partial]"
puts $figures "gate_enables [llength $enables]"
# Shift holds every enable constant, so it may time no path to them
set worst {}
if {$enables ne {}} {
    set worst [lindex [find_timing_paths -path_delay max -to $enables -group_path_count 1 -sort_by_slack] 0]
}
if {$worst ne {}} {
    puts $figures "gate_enable_setup_wns_ps [format %.1f [get_property $worst slack]]"
    set worst [lindex [find_timing_paths -path_delay min -to $enables -group_path_count 1 -sort_by_slack] 0]
    puts $figures "gate_enable_hold_wns_ps [format %.1f [get_property $worst slack]]"
} else {
    puts $figures "gate_enable_paths 0"
}

# Scan enable: worst setup and hold from scan_en and the tree's delay from
# the pin to each timed load, where the mode leaves it free. The
# functional mode holds it by case analysis, so no path starts there.
set scan_enable [get_ports -quiet scan_en]
set scan_loads 0
foreach {side delay} {setup max hold min} {
    set ends {}
    if {$scan_enable ne {}} {
        set ends [find_timing_paths -from $scan_enable -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    }
    if {$ends eq {}} {
        continue
    }
    set scan_loads [llength $ends]
    # A path starts at the pin's arrival on its launch clock, read once for
    # each clock from the first point of one path
    set starts {}
    set delays [lmap end $ends {
        set clock [get_name [get_property $end startpoint_clock]]
        if {![dict exists $starts $clock]} {
            dict set starts $clock [get_property [lindex [get_property $end points] 0] arrival]
        }
        expr {[get_property $end arrival] - [dict get $starts $clock]}
    }]
    set bound [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
    puts $figures "scan_enable_${side}_wns_ps [format %.1f [get_property [lindex $ends 0] slack]]"
    puts $figures "scan_enable_tree_${delay}_ps [format %.1f $bound]"
}
puts $figures "scan_enable_loads $scan_loads"

# Worst ten of each side over every path group, one line each
set listing [open $out.paths w]
foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 9] {
        incr rank
        set slack [format %.1f [get_property $end slack]]
        puts $listing [format "%-5s %2d %8s  %s -> %s" $side $rank $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        puts $figures "${side}_path_${rank}_slack_ps $slack"
    }
    puts $figures "${side}_paths $rank"
}
close $listing

# Endpoints inside each partition, paths from the top included
if {$::env(FLAT_BLOCK_SPEFS) ne {}} {
    set endpoints [sta::endpoints]
    foreach {path spef} $::env(FLAT_BLOCK_SPEFS) {
        set inside [lmap pin $endpoints {
            expr {[string match "$path/*" [get_full_name $pin]] ? $pin : [continue]}
        }]
        foreach {side delay} {setup max hold min} {
            set worst [lindex [find_timing_paths -path_delay $delay -to $inside -group_path_count 1 -sort_by_slack] 0]
            if {$worst ne {}} {
                puts $figures "${path}_${side}_wns_ps [format %.1f [get_property $worst slack]]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at one pin, less the edge itself, in ps;
# empty where no clock reaches the pin
proc insertion {pin clock} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        return {}
    }
    expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

# Count, least, mean and most of a list of latencies
proc spread {times} {
    if {$times eq {}} {
        return {0 0 0 0}
    }
    set sorted [lsort -real $times]
    list [llength $sorted] [lindex $sorted 0] \
        [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]
}

# The register file checks wclk but times no arc from it, so the timer
# lists only rclk among its registers. The macros' clock pins are therefore
# found from the instances, and every one that a clock reaches counts.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}
set macro_pins {}
foreach master $blocks {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend macro_pins $pin
            }
        }
    }
}

# Clock gates drive a clock and are no sinks
set latencies [open $out.latency.rpt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times(registers) {}
    set times(macros)    {}
    set sinks($name)     {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $blocks} {
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} {
            continue
        }
        lappend sinks($name) registers $pin
    }
    foreach pin $macro_pins {
        if {$clock in [get_property $pin clocks]} {
            lappend sinks($name) macros $pin
        }
    }
    foreach {kind pin} $sinks($name) {
        set time [insertion $pin $clock]
        if {$time eq {}} {
            puts $latencies [format "%-8s %-9s %10s  %s" $name $kind none [get_full_name $pin]]
            continue
        }
        lappend times($kind) $time
        puts $latencies [format "%-8s %-9s %10.1f  %s" $name $kind $time [get_full_name $pin]]
    }
    foreach kind {registers macros} {
        lassign [spread $times($kind)] count least mean most
        puts $figures "clock_${name}_${kind} $count"
        if {$count > 0} {
            puts $figures "clock_${name}_${kind}_latency_min_ps [format %.1f $least]"
            puts $figures "clock_${name}_${kind}_latency_mean_ps [format %.1f $mean]"
            puts $figures "clock_${name}_${kind}_latency_max_ps [format %.1f $most]"
        }
    }
    lassign [spread [concat $times(registers) $times(macros)]] count least mean most
    puts $figures "clock_${name}_sinks $count"
    if {$count > 0} {
        puts $figures "clock_${name}_latency_min_ps [format %.1f $least]"
        puts $figures "clock_${name}_latency_mean_ps [format %.1f $mean]"
        puts $figures "clock_${name}_latency_max_ps [format %.1f $most]"
        puts $figures "clock_${name}_skew_ps [format %.1f [expr {$most - $least}]]"
    }
}
close $latencies
close $figures
