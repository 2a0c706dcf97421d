# ============================================================================
# setup.tcl  Kit, constraints and checks shared by the stages
# ============================================================================

set level  $::env(FLOW_LEVEL)
set build  $::env(FLOW_BUILD)

source [file join [file dirname [info script]] $level.tcl]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The top also reads the partitions' abstracts and slow views
proc read_kit {} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS) [env_list FLOW_BLOCK_LEFS]] {
        read_lef $lef
    }
    foreach lib [concat $::env(KIT_LIBS) $::env(KIT_MACRO_LIBS) [env_list FLOW_BLOCK_LIBS]] {
        read_liberty $lib
    }
}

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read (an object that matches nothing, an
# exception with an empty list) stops the stage. The log goes to a global
# variable, since tee fails on a local one.
proc read_constraints {} {
    tee -variable ::sdc_log -quiet [list read_sdc $::env(FLOW_SDC)]
    puts $::sdc_log
    if {[regexp -nocase -line {^.*(warning|error).*$} $::sdc_log line]} {
        error "constraints: $line"
    }
    source $::env(KIT_SET_RC)
    set_dont_use $::env(KIT_DONT_USE)
}

# Spare flip-flops are clocked by nothing until a metal change connects
# them, so check_setup lists their pins as unclocked and their data pins as
# unconstrained. Those lines, and a warning that lists only them, are left
# out. The spares keep one name prefix for this.
set spare(prefix) spare_

proc without_spares {log} {
    set kept    {}
    set header  {}
    set listed  {}
    set spares  0
    foreach line [concat [split $log \n] [list ""]] {
        if {[string match "  *" $line]} {
            if {[string match "$::spare(prefix)*" [string trim $line]]} {
                incr spares
            } else {
                lappend listed $line
            }
            continue
        }
        if {$header ne {} && ($listed ne {} || $spares == 0)} {
            lappend kept $header {*}$listed
        }
        set header [expr {[string trim $line] eq "" ? {} : $line}]
        set listed {}
        set spares 0
    }
    return [join $kept \n]
}

proc check_constraints {} {
    tee -variable ::setup_log -quiet {check_setup -verbose}
    puts $::setup_log
    set ::setup_log [without_spares $::setup_log]
    if {[string trim $::setup_log] ne ""} {
        error "constraints leave paths open, see check_setup above"
    }
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc read_stage {stage} {
    read_kit
    read_db $::build/$stage.odb
    read_constraints
    set_routing_layers -signal $::common(signal_layers) -clock $::common(clock_layers)
}

# Electrical repair, with the ports that the SDC holds by case analysis
# set free: a net at a constant value gets no slew repair, and sign-off
# judges the slew of the scan enable tree in every mode.
proc repair_electrical {} {
    set held {}
    if {[info exists ::common(case_ports)]} {
        set held [get_ports $::common(case_ports)]
        unset_case_analysis $held
    }
    repair_design -slew_margin $::common(slew_margin)
    if {$held ne {}} {
        set_case_analysis 0 $held
    }
}

# Hold repair, then a second pass with scan_en free. The functional SDC
# holds it by case analysis, but the shift mode times its paths into the
# scan enables, and with scan_en free the gated clocks' leaves read later,
# so data hold into gated flip-flops reads shorter. The second pass
# disables the checks that common(shift_hold_skip) names, as cell pattern
# and pin, so that it works only on what the shift mode needs: a pass over
# the slice's data pins and clock gate enables padded input paths close in
# setup, ordy_ready's among them, which the top then missed.
#
# Setup is repaired first, on the scan enable's paths alone, which miss the
# functional budget: that builds a tree fast enough for the top's bound of
# one clk period from the pin. Buffers are not removed there, since a
# removal took the slice's port buffers. Hold repair then runs with the
# scan enable's setup cut, so that it does not start that setup repair again
# on every end. The false path stays in the session, where the case analysis
# set again at the end holds scan_en constant anyway.
proc repair_hold {margin args} {
    repair_timing -hold -hold_margin $margin {*}$args
    if {![info exists ::common(case_ports)]} {
        return
    }
    set held [get_ports $::common(case_ports)]
    unset_case_analysis $held
    foreach {pattern pin} $::common(shift_hold_skip) {
        set_disable_timing -from CLK -to $pin [get_cells -hierarchical -filter "ref_name =~ $pattern"]
    }
    repair_timing -setup -skip_buffer_removal
    set_false_path -setup -from $held
    repair_timing -hold -hold_margin $margin {*}$args
    foreach {pattern pin} $::common(shift_hold_skip) {
        unset_disable_timing -from CLK -to $pin [get_cells -hierarchical -filter "ref_name =~ $pattern"]
    }
    set_case_analysis 0 $held
}

proc write_stage {stage} {
    write_db  $::build/$stage.odb
    write_def $::build/$stage.def
}

# Commands of the layout tool's own stand in hooks beside the stage.
proc run_hook {stage} {
    set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
    if {[file exists $hook]} {
        source $hook
    }
}

# Macros lie inside the die on the manufacturing grid, and fixed
proc check_macros {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    if {$grid <= 0} {
        set grid 1
    }
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "[$inst getName] outside the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "[$inst getName] off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] not fixed"
        }
    }
    if {$faults ne {}} {
        error "macros: [join $faults {, }]"
    }
}

proc supply_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
