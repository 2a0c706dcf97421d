# ============================================================================
# place_write_gates.tcl  Write clock gates beside their macros' pins
# ============================================================================

# Sourced by place.tcl after global placement. A write gate is a clock gate
# whose output drives a macro's wclk pin and nothing else. It is moved into
# the channel in front of that pin, before legalization, so that the gated
# branch is a short wire on the macro's pin edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set wclk [$inst findITerm wclk]
    if {$wclk eq "NULL" || [$wclk getNet] eq "NULL"} {
        continue
    }

    # The pin's driver must be a clock gate with this one load
    set net    [$wclk getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
        error "write gates: [$inst getName]/wclk is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
        error "write gates: [$driver getName] drives more than [$inst getName]/wclk"
    }

    # In front of the pin, on the side of the macro edge that holds it
    set macro_box [$inst getBBox]
    set pin_box   [$wclk getBBox]
    set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width     [[$driver getMaster] getWidth]
    set height    [[$driver getMaster] getHeight]
    set gap       [expr {round($floorplan(halo) * $dbu)}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $gap - $width}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    set y [expr {$pin_y - $height / 2}]

    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
}
puts "write gates: $moved placed beside their macros' wclk pins"
