# ============================================================================
# handoff.tcl  Hand-off views of a routed level
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set_thread_count $::env(HANDOFF_THREADS)

set step   $::env(HANDOFF_STEP)
set out    $::env(HANDOFF_OUT)
set corner [env_list HANDOFF_CORNER]

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------

# The kit's rules hold a single model, so every corner extracts the same
# values. The corner names the file only.
if {$step eq "spef"} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS) [env_list FLOW_BLOCK_LEFS]] {
        read_lef $lef
    }
    read_db $build/$::env(HANDOFF_STAGE).odb
    extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
    write_spef $out/${level}_$corner.spef
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The SDC goes with the whole netlist, so it is read on the flat netlists of
# every level with their parasitics, at both corners as in the final stage,
# and with the tree built. Lists that it expands, such as every register's
# data pins, then name the partitions' registers too, and every port delay
# takes its reference register from the flat clock arrivals.
if {$step eq "sdc"} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners SS FF
    foreach lib [concat $::env(KIT_LIBS) $::env(KIT_MACRO_LIBS)] {
        read_liberty -corner SS $lib
    }
    foreach lib [concat $::env(KIT_FAST_LIBS) $::env(KIT_MACRO_LIBS)] {
        read_liberty -corner FF $lib
    }
    foreach netlist $::env(HANDOFF_NETLISTS) {
        read_verilog $netlist
    }
    link_design -hier $level
    foreach corner {SS FF} {
        read_spef -corner $corner $out/${level}_$corner.spef
        foreach {path part} $::env(HANDOFF_COPIES) {
            read_spef -corner $corner -path $path $out/${part}_$corner.spef
        }
    }
    report_tns
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

    # The drivers name the slow library, which a session at another corner
    # does not hold. The library is left to the reader, as in the source.
    set path $out/$level.$::env(HANDOFF_MODE).sdc
    write_sdc -no_timestamp $path
    set record [open $path]
    set text [read $record]
    close $record
    set record [open $path w]
    puts -nonewline $record [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
    close $record
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output. The SDC is the functional one without its
# port drivers, or one that leaves them out under writing_views, as the
# partitions' do. The session stops if the constraints still drive a port.
set ::writing_views 1
read_kit
read_db $build/$::env(HANDOFF_STAGE).odb
read_spef $out/${level}_$corner.spef

# The graph is timed ahead of each reading, so that the partitions' model
# warnings (STA-3792, STA-3793) stay out of the constraints' own log
report_tns
read_constraints
report_tns
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set work $::env(HANDOFF_WORK)
write_sdc -no_timestamp $work/${level}_$corner.views.sdc
set record [open $work/${level}_$corner.views.sdc]
set written [read $record]
close $record
if {[regexp -line {^set_driving_cell .*$} $written line]} {
    error "handoff: a port keeps its driver: $line"
}

# The writer times each input alone, from the port. Where the port's edge
# reaches one gate on two inputs, as rp_req does at the next-state gate of
# each rp_rdata bit, the timer's joint reading of those inputs puts several
# ps on the setup arc that flat timing of the same layout does not read.
# The view is written with a gate's inputs timed one by one. The hand-off's
# flat checks compare every port figure with flat timing, which keeps the
# joint reading.
set_joint_inputs 0
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
set_joint_inputs 1

# Mean clock arrival at the level's own registers, early and late, in ps,
# under the whole SDC with its port drivers. Port budgets count from it, and
# a wrapper that times the view alone adds it to every budget.
set ::env(FLOW_SDC) $::env(HANDOFF_FULL_SDC)
read_constraints
set_propagated_clock [all_clocks]
set figures [open $work/${level}_$corner.figures w]
foreach clock [all_clocks] {
    set early {}
    set late  {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} {
            continue
        }
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    if {$late eq {}} {
        error "handoff: no register on clock [get_name $clock]"
    }
    set name [get_name $clock]
    puts $figures "clock_${name}_registers [llength $late]"
    puts $figures "clock_${name}_insertion_early_ps [format %.1f [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]"
    puts $figures "clock_${name}_insertion_late_ps [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]"
}
close $figures

if {$corner ne "SS"} {
    exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The writer covers every layer in use whole, pins included. Each pin is
# opened in the obstruction of its layer, supply pins by the layer's spacing
# all round. A signal pin is opened by the spacing at its sides and by 2.5
# times that beyond its ends, because a chip wire that ends on the pin keeps
# an end-of-line distance (0.05 um on M6). An obstruction with openings takes
# the layer's least width as its design rule width, since the wide-metal
# spacing would close the gaps between pins.
proc nm {value} {
    expr {round($value * 1000)}
}

proc layer_rule {layer what} {
    set tech  [ord::get_db_tech]
    set value [[$tech findLayer $layer] get$what]
    expr {round($value * 1000.0 / [$tech getDbUnitsPerMicron])}
}

# The rectangle less the openings, as rectangles in bands of y
proc subtract {rect openings} {
    lassign $rect x1 y1 x2 y2
    set edges  [list $y1 $y2]
    set inside {}
    foreach opening $openings {
        lassign $opening ox1 oy1 ox2 oy2
        if {$ox2 > $x1 && $ox1 < $x2 && $oy2 > $y1 && $oy1 < $y2} {
            lappend edges [expr {max($oy1, $y1)}] [expr {min($oy2, $y2)}]
            lappend inside $opening
        }
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set cuts {}
        foreach opening $inside {
            lassign $opening ox1 oy1 ox2 oy2
            if {$oy1 <= $low && $oy2 >= $high} {
                lappend cuts [list [expr {max($ox1, $x1)}] [expr {min($ox2, $x2)}]]
            }
        }
        set x $x1
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut left right
            if {$left > $x} {
                lappend rects [list $x $low $left $high]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x2} {
            lappend rects [list $x $low $x2 $high]
        }
    }
    return $rects
}

set lef $out/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

set file [open $lef]
set text [read $file]
close $file

# Openings around every pin of the design, in nm
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set openings {}
set supplies {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        if {$supply} {
            dict set supplies [$bterm getName] 1
        }
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side  [layer_rule $layer Spacing]
            set end   [expr {$supply ? $side : round(2.5 * $side)}]
            lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {round($value * 1000.0 / $dbu)}
            }] x1 y1 x2 y2
            if {$x2 - $x1 >= $y2 - $y1} {
                lassign [list $end $side] along_x along_y
            } else {
                lassign [list $side $end] along_x along_y
            }
            dict lappend openings $layer [list [expr {$x1 - $along_x}] [expr {$y1 - $along_y}] \
                                              [expr {$x2 + $along_x}] [expr {$y2 + $along_y}]]
        }
    }
}

# Supply pins stay in the abstract: the session stops if the writer left
# one of the design's out
set written {}
foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
    } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
        lappend written $pin
    }
}
foreach name [dict keys $supplies] {
    if {$name ni $written} {
        error "handoff: the abstract has no supply pin $name"
    }
}

if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "handoff: the abstract has no obstructions"
}
set obstructions "\n  OBS\n"
foreach {- layer rects} [regexp -all -inline {LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n?)+)} [string range $text {*}$span]] {
    set pieces {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
        set rect [lmap value [list $x1 $y1 $x2 $y2] {nm $value}]
        if {[dict exists $openings $layer]} {
            lappend pieces {*}[subtract $rect [dict get $openings $layer]]
        } else {
            lappend pieces $rect
        }
    }
    if {[dict exists $openings $layer]} {
        set width [format %.3f [expr {[layer_rule $layer Width] / 1000.0}]]
        append obstructions "    LAYER $layer DESIGNRULEWIDTH $width ;\n"
    } else {
        append obstructions "    LAYER $layer ;\n"
    }
    foreach rect $pieces {
        append obstructions "     RECT [join [lmap value $rect {format %.3f [expr {$value / 1000.0}]}]] ;\n"
    }
}
append obstructions "  END\n"

set file [open $lef w]
puts -nonewline $file [string replace $text {*}$span $obstructions]
close $file
