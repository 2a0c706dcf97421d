# ============================================================================
# views.tcl  Abstract and timing view of a placed or routed partition
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)
set stage  [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "5_place"}]

# With writing_views set the SDC leaves every port without a driver, which
# the timing model would otherwise count into its arcs. The session stops
# if the constraints it writes back still drive a port.
set ::writing_views 1

# Behind the tree the port delays follow it and the clock is propagated, so
# the view carries the partition's own insertion delay.
set tree_built [expr {$stage ne "5_place"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_stage $stage
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

write_sdc $build/${level}_$corner.views.sdc
set record [open $build/${level}_$corner.views.sdc]
set written [read $record]
close $record
if {[regexp -line {^set_driving_cell .*$} $written line]} {
    error "views: a port keeps its driver: $line"
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The writer covers each layer whole, over the pins too, so the top's wires
# could only reach a pin through an obstruction. It also reaches 23 nm past
# the north and south edges, where the rail via stacks stand out of the
# block, and that much is kept. A pin layer is opened around every signal
# pin, by the layer's spacing at its sides and by 2.5 times that beyond its
# ends, because the end-of-line keep-out of a wire that ends on the pin
# (0.05 um on M6) must stay clear. Wider side openings let the top's vias
# land beside the block's own wires between two pins. The obstruction is
# given the layer's least width as its design rule width, because the table
# for wide metal would close the openings between pins at 0.096 um.
proc open_pins {path} {
    set file [open $path]
    set text [read $file]
    close $file

    set openings {}
    foreach {- body} [regexp -all -inline {\n  PIN \S+\n(.*?)\n  END } $text] {
        if {![regexp {USE SIGNAL} $body]} {
            continue
        }
        foreach {- layer rects} [regexp -all -inline {LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n?)+)} $body] {
            set side [[[ord::get_db_tech] findLayer $layer] getSpacing]
            set side [expr {round($side * 1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron])}]
            set end  [expr {round(2.5 * $side)}]
            foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
                lassign [lmap value [list $x1 $y1 $x2 $y2] {nm $value}] x1 y1 x2 y2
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

    regexp -indices {\n  OBS\n.*?\n  END\n} $text span
    set extents {}
    foreach {- layer rects} [regexp -all -inline {LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n?)+)} [string range $text {*}$span]] {
        foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
            lassign [lmap value [list $x1 $y1 $x2 $y2] {nm $value}] x1 y1 x2 y2
            if {[dict exists $extents $layer]} {
                lassign [dict get $extents $layer] ex1 ey1 ex2 ey2
                lassign [list [expr {min($x1, $ex1)}] [expr {min($y1, $ey1)}] \
                              [expr {max($x2, $ex2)}] [expr {max($y2, $ey2)}]] x1 y1 x2 y2
            }
            dict set extents $layer [list $x1 $y1 $x2 $y2]
        }
    }

    # The 23 nm stacks end in shapes up to 0.12 um wide, whose line ends
    # need 40 nm (M5.S.2), while the router keeps only the least spacing
    # from an obstruction. Another 20 nm north and south makes up for it.
    dict for {layer outline} $extents {
        lassign $outline x1 y1 x2 y2
        dict set extents $layer [list $x1 [expr {$y1 - 20}] $x2 [expr {$y2 + 20}]]
    }

    set obstructions "\n  OBS\n"
    dict for {layer outline} $extents {
        if {[dict exists $openings $layer]} {
            set rule [[[ord::get_db_tech] findLayer $layer] getWidth]
            set rule [format %.3f [expr {$rule / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
            append obstructions "    LAYER $layer DESIGNRULEWIDTH $rule ;\n"
            set rects [subtract $outline [dict get $openings $layer]]
        } else {
            append obstructions "    LAYER $layer ;\n"
            set rects [list $outline]
        }
        foreach rect $rects {
            append obstructions "     RECT [join [lmap value $rect {format %.3f [expr {$value / 1000.0}]}]] ;\n"
        }
    }
    append obstructions "  END\n"

    set file [open $path w]
    puts -nonewline $file [string replace $text {*}$span $obstructions]
    close $file
}

proc nm {value} {
    expr {round($value * 1000)}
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

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    open_pins $build/$level.lef
}
