# ============================================================================
# handoff_interface.tcl  Port timing of the top's view at one corner
# ============================================================================

set top    $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_CHECK_OUT)

set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# View in its wrapper
# ----------------------------------------------------------------------------

foreach lib [concat $::env(HANDOFF_KIT_LIBS) $::env(HANDOFF_LIB)] {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${top}_wrapper

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# The hand-off SDC counts each port delay from a register of the top, which
# the view hides. Each delay is moved to the clock port by the arrival at
# the register it counts from: the corner's mean insertion delay, or flat
# timing's reference register. As in the timer, an input takes the late
# arrival for -max and the early one for -min, an output the other way round,
# here without the reconvergence credit between its launching register and
# that one. Constraints on objects inside the top have no place in the
# wrapper and are left out.
set insertion {}
set record [open $::env(HANDOFF_FIGURES)]
foreach line [split [read $record] \n] {
    if {[regexp {^clock_(\S+)_insertion_(early|late)_ps (\S+)$} $line -> clock side value]} {
        dict set insertion $clock $side $value
    }
}
close $record

set record [open $::env(HANDOFF_SDC)]
set source [regsub -all {\\\n\s*} [read $record] { }]
close $record
set moved   0
set ended   0
set dropped 0
set lines   {}
foreach line [split $source \n] {
    if {[regexp {^current_design } $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
             $line -> direction value clock side middle rest]} {
        if {![dict exists $insertion $clock]} {
            error "interface: no insertion delay of clock $clock"
        }
        set late [expr {($side eq "-max") == ($direction eq "input")}]
        set shift [dict get $insertion $clock [expr {$late ? "late" : "early"}]]
        if {$direction eq "output"} {
            set shift [expr {-$shift}]
        }
        set line "set_${direction}_delay [format %.1f [expr {$value + $shift}]] -clock \[get_clocks \{$clock\}\] $side $middle$rest"
        incr moved
    } elseif {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path) (.*)-from \[get_ports \{(\S+)\}\] -to (?:\[list (?:\[get_pins \{[^\}]*\}\] *)+\]|\[get_pins \{[^\}]*\}\])(.*)$} \
                   $line -> command options port rest]} {
        # Paths from a port into the top's registers end at that port's own
        # checks in the view
        set line "$command $options-from \[get_ports \{$port\}\] -to \[get_pins \{u_$top/$port\}\]$rest"
        incr ended
    } elseif {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
        puts "left out: [string range $line 0 160]"
        incr dropped
        continue
    }
    lappend lines $line
}
set budgets $out.sdc
set record [open $budgets w]
puts $record [join $lines \n]
close $record

tee -variable sdc_log -quiet [list read_sdc $budgets]
puts $sdc_log
if {[regexp -nocase -line {^.*(warning|error).*$} $sdc_log line]} {
    error "interface: $line"
}
set_propagated_clock [all_clocks]
puts "interface: $moved port delays moved to the clock ports, $ended exceptions ended at the view's pins,\
      $dropped lines on inner objects left out"

# ----------------------------------------------------------------------------
# Port to register timing
# ----------------------------------------------------------------------------

# Slack and arrival of a port's worst path on one side, empty if none
proc worst {port side} {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    if {$paths eq {}} {
        return {}
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_property $path arrival]
}

# Worst slack of every port bit, then of every bus
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set groups {}
set untimed 0
set table [open $out.ports.tsv w]
puts $table "port\tdirection\tsetup\thold\tlate\tearly"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set bus [regsub {\[\d+\]$} $name {}]
    set timed 0
    set slacks {}
    set arrivals {}
    foreach side {setup hold} {
        lassign [worst $port $side] slack arrival
        lappend slacks [expr {$slack eq {} ? "none" : [format %.2f $slack]}]
        lappend arrivals [expr {$slack eq {} ? "none" : [format %.2f $arrival]}]
        if {$slack eq {}} {
            continue
        }
        set timed 1
        if {![dict exists $groups $bus $side] || $slack < [dict get $groups $bus $side]} {
            dict set groups $bus $side $slack
        }
    }
    foreach key {bits timed} {
        if {![dict exists $groups $bus $key]} {
            dict set groups $bus $key 0
        }
    }
    dict set groups $bus direction [get_property $port direction]
    dict set groups $bus bits [expr {[dict get $groups $bus bits] + 1}]
    dict set groups $bus timed [expr {[dict get $groups $bus timed] + $timed}]
    incr untimed [expr {!$timed}]
    puts $table [join [concat $name [get_property $port direction] $slacks $arrivals] \t]
}
close $table

set report [open $out.txt w]
puts $report [format "%-14s %-6s %5s %5s %10s %10s" port dir bits timed setup hold]
set worst_setup 1e9
set worst_hold  1e9
dict for {bus figures} $groups {
    set cells {}
    foreach side {setup hold} {
        if {[dict exists $figures $side]} {
            set value [dict get $figures $side]
            lappend cells [format %.1f $value]
            set worst_$side [expr {min([set worst_$side], $value)}]
        } else {
            lappend cells -
        }
    }
    puts $report [format "%-14s %-6s %5d %5d %10s %10s" $bus [dict get $figures direction] \
        [dict get $figures bits] [dict get $figures timed] {*}$cells]
}
close $report

set figures [open $out.figures w]
puts $figures "setup_wns_ps [format %.1f $worst_setup]"
puts $figures "hold_wns_ps [format %.1f $worst_hold]"
puts $figures "untimed_ports $untimed"
puts $figures "moved_delays $moved"
puts $figures "ended_exceptions $ended"
puts $figures "dropped_lines $dropped"
close $figures
