# ============================================================================
# pins.tcl  Pin order, edge slots and pin shapes
# ============================================================================

proc um {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# ----------------------------------------------------------------------------
# Pin order and slots
# ----------------------------------------------------------------------------

# A group is a port, a bus, a bus range name[a:b], the lower or upper half
# of a bus, name[lower] or name[upper], or {interleave RANGE..}, which takes
# one bit of each range in turn.
proc bits_of {word} {
    set block $::block
    if {[regexp {^(\w+)\[(lower|upper)\]$} $word -> bus half]} {
        set bits [bits_of $bus]
        set middle [expr {[llength $bits] / 2}]
        if {$half eq "lower"} {
            return [lrange $bits 0 [expr {$middle - 1}]]
        }
        return [lrange $bits $middle end]
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus low high]} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits "$bus\[$bit\]"
        }
        return $bits
    }
    if {[$block findBTerm $word] ne "NULL"} {
        return [list $word]
    }
    set bits {}
    for {set bit 0} {[$block findBTerm "$word\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$word\[$bit\]"
    }
    if {$bits eq {}} {
        error "no port $word"
    }
    return $bits
}

proc pin_order {groups} {
    set order {}
    foreach group $groups {
        if {[lindex $group 0] eq "interleave"} {
            set lists [lmap range [lrange $group 1 end] {bits_of $range}]
            set length [llength [lindex $lists 0]]
            for {set index 0} {$index < $length} {incr index} {
                foreach bits $lists {
                    lappend order [lindex $bits $index]
                }
            }
        } else {
            foreach word $group {
                lappend order {*}[bits_of $word]
            }
        }
    }
    return $order
}

# Pins keep clear of the straps that reach the edge on their layer
proc on_strap {layer position} {
    if {![dict exists $::common(straps) $layer]} {
        return 0
    }
    lassign [dict get $::common(straps) $layer] width spacing pitch offset
    set clear [expr {$width / 2 + $::floorplan(pin_strap_clearance)}]
    set where [um $position]
    foreach centre [list $offset [expr {$offset + $width + $spacing}]] {
        set phase [expr {fmod($where - $centre, $pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $pitch}]
        }
        if {$phase < $clear || $pitch - $phase < $clear} {
            return 1
        }
    }
    return 0
}

# Tracks of a layer across an edge, from the grid's first track up to high,
# which may lie beyond the die when the outline is still being sized
proc edge_tracks {name along high} {
    set grid    [$::block findTrackGrid [[ord::get_db_tech] findLayer $name]]
    set tracks  [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set first   [lindex $tracks 0]
    set spacing [expr {[lindex $tracks 1] - $first}]
    set result  {}
    for {set track $first} {$track <= $high} {incr track $spacing} {
        lappend result $track
    }
    return [list $spacing $result]
}

# Slots along an edge: every step-th free track of each layer, by position
proc edge_slots {edge layers {high ""}} {
    set die    [$::block getDieArea]
    set along  [expr {$edge in {north south} ? "x" : "y"}]
    set low    [expr {$along eq "x" ? [$die xMin] : [$die yMin]}]
    set margin [dbu $::floorplan(pin_corner_margin)]
    if {$high eq ""} {
        set high [expr {($along eq "x" ? [$die xMax] : [$die yMax]) - $margin}]
    }
    set slots {}
    foreach {name pitch} $layers {
        lassign [edge_tracks $name $along $high] spacing tracks
        set step  [expr {round([dbu $pitch] / double($spacing))}]
        set index 0
        foreach track $tracks {
            if {$track >= $low + $margin && ![on_strap $name $track]} {
                if {$index % $step == 0} {
                    lappend slots [list $track $name]
                }
                incr index
            }
        }
    }
    return [lsort -integer -index 0 $slots]
}

# ----------------------------------------------------------------------------
# Placing
# ----------------------------------------------------------------------------

# A pin shape on the die edge at a position along it, in database units
proc put_pin {pin edge position name} {
    set die    [$::block getDieArea]
    set width  [um [[[ord::get_db_tech] findLayer $name] getWidth]]
    set length $::floorplan(pin_length)
    set inset  [expr {$length / 2}]
    switch $edge {
        north { set location [list [um $position] [expr {[um [$die yMax]] - $inset}]]; set size [list $width $length] }
        south { set location [list [um $position] [expr {[um [$die yMin]] + $inset}]]; set size [list $width $length] }
        west  { set location [list [expr {[um [$die xMin]] + $inset}] [um $position]]; set size [list $length $width] }
        east  { set location [list [expr {[um [$die xMax]] - $inset}] [um $position]]; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $name -location $location -pin_size $size -force_to_die_boundary
}

# The pins of the groups in order on consecutive slots, centred on the edge
# or on centre, and kept to the span {low high} where one is given
proc place_edge {edge layers groups {centre ""} {span ""}} {
    set pins  [pin_order $groups]
    set slots [edge_slots $edge $layers]
    if {$span ne ""} {
        lassign $span low high
        set slots [lmap slot $slots {
            expr {[lindex $slot 0] >= $low && [lindex $slot 0] <= $high ? $slot : [continue]}
        }]
    }
    set count [llength $pins]
    if {$count > [llength $slots]} {
        error "$edge edge: $count pins, [llength $slots] slots"
    }

    set die [$::block getDieArea]
    if {$centre eq ""} {
        set centre [expr {$edge in {north south} ? ([$die xMin] + [$die xMax]) / 2 : ([$die yMin] + [$die yMax]) / 2}]
    }
    set first  0
    set best   ""
    for {set start 0} {$start + $count <= [llength $slots]} {incr start} {
        set middle [expr {([lindex $slots $start 0] + [lindex $slots [expr {$start + $count - 1}] 0]) / 2.0}]
        set offset [expr {abs($middle - $centre)}]
        if {$best eq "" || $offset < $best} {
            set best  $offset
            set first $start
        }
    }

    foreach pin $pins slot [lrange $slots $first [expr {$first + $count - 1}]] {
        lassign $slot position name
        put_pin $pin $edge $position $name
    }
    puts [format "%s edge: %d pins from %.3f to %.3f um" $edge $count \
        [um [lindex $slots $first 0]] [um [lindex $slots [expr {$first + $count - 1}] 0]]]
}
