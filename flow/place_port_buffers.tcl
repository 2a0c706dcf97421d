# ============================================================================
# place_port_buffers.tcl  Port buffers beside their pins
# ============================================================================

# Sourced by place.tcl after global placement, where place(port_buffers_at_pins)
# is set. The global placement puts a port buffer near the logic that it
# feeds, up to 97 um inside the edge at the top, so that the pin's net was a
# long wire into one buffer. A timing view lumps that wire's capacitance
# into the pin, where flat timing sees it behind its resistance, and the two
# parted by up to 5.2 ps on one such input (release 1.3, final hand-off).
# Each buffer that a port drives or loads alone is moved to the site row
# position nearest its pin, and legalization then puts it on the nearest
# free sites, so that the pin's net is a short stub and the long wire lies
# behind the buffer, inside the block. Buffers in a region's group stay in
# their region, which already lies at its pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nearest point of any row to a point, as the lower-left corner of a cell
# of the given width, and its distance
proc nearest_row_point {rows x y width} {
    set best {}
    foreach row $rows {
        lassign $row x1 y1 x2 y2
        set cx [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
        set cy $y1
        set distance [expr {abs($cx + $width / 2 - $x) + abs(($y1 + $y2) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $cx $cy $distance]
        }
    }
    return $best
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $rows]} {
    error "port buffers: the block has no rows"
}

set moved     0
set in_groups 0
set farthest  0.0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || ![$inst isDoNotTouch]} {
        continue
    }
    if {[$inst getGroup] ne "NULL"} {
        incr in_groups
        continue
    }
    set pin [$bterm getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [nearest_row_point $rows $x $y [[$inst getMaster] getWidth]] cx cy distance
    set box    [$inst getBBox]
    set before [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set farthest [expr {max($farthest, $before)}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
}
puts [format "port buffers: %d moved beside their pins (farthest was %.1f um from its pin), %d left in their regions" \
          $moved $farthest $in_groups]
if {!$moved} {
    error "port buffers: no port buffer found to move"
}
