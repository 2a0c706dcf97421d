# ============================================================================
# handoff_flat_ports.tcl  Flat timing of the top's ports, one corner
# ============================================================================

# The project's flat timing session, then every port's worst path in it.
# That session takes the name out for its own.
set ::env(FLAT_OUT) $::env(HANDOFF_CHECK_OUT).flat
source [file join [file dirname [info script]] flat_timing.tcl]
set out $::env(HANDOFF_CHECK_OUT)

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# Early and late arrival at the register that each clock's port delays count
# from, in the figures' form of the views' insertion delays
write_sdc -no_timestamp $out.sdc
set record [open $out.sdc]
set text [regsub -all {\\\n\s*} [read $record] { }]
close $record
set references [open $out.references w]
set seen {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {$clock in $seen} {
        continue
    }
    lappend seen $clock
    set pin [get_pins $pin]
    puts $references "clock_${clock}_insertion_early_ps [format %.2f [get_property $pin arrival_min_rise]]"
    puts $references "clock_${clock}_insertion_late_ps [format %.2f [get_property $pin arrival_max_rise]]"
}
close $references

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set table [open $out.ports.tsv w]
puts $table "port\tdirection\tsetup\thold\tlate\tearly"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set slacks {}
    set arrivals {}
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        if {$paths eq {}} {
            lappend slacks none
            lappend arrivals none
            continue
        }
        lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
        lappend arrivals [format %.2f [get_property [lindex $paths 0] arrival]]
    }
    puts $table [join [concat $name $direction $slacks $arrivals] \t]
}
close $table
