# ============================================================================
# spares.tcl  Spare cell groups on free sites of the placed rows
# ============================================================================

# Sourced by place.tcl after legalization. Every group stands on sites that
# the placed cells leave free, near a point of a square grid over the rows,
# and holes in the grid's reach get a group of their own, so that every
# standard cell has a group within spare(max_distance).

# One group: two flops of the levels' own scan kind, the common gates, and
# spare tie cells, in the threshold flavour and drive that repair uses most.
# The kit has no two-input multiplexer, so AO22 with the group's inverter on
# the select stands in for one.
set spare(tie)    TIELOx1_ASAP7_75t_R
set spare(cells)  {
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
    nand  NAND2x1_ASAP7_75t_R
    nor   NOR2x1_ASAP7_75t_R
    and   AND2x2_ASAP7_75t_R
    or    OR2x2_ASAP7_75t_R
    aoi   AOI22x1_ASAP7_75t_R
    oai   OAI22x1_ASAP7_75t_R
    ao    AO22x1_ASAP7_75t_R
    inv   INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set spare_pitch    [expr {round($spare(pitch) * $dbu)}]
set spare_reach    [expr {round($spare(max_distance) * $dbu)}]
set spare_search   [expr {round($spare(search) * $dbu)}]

# ----------------------------------------------------------------------------
# Rows and occupied sites
# ----------------------------------------------------------------------------

set row_height 0
set row_ys     {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [$box yMin]
    lappend segments($y) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [[$row getSite] getHeight]
    set occupied($y) {}
}
set row_ys [lsort -integer [array names segments]]
if {$row_ys eq {}} {
    error "spares: no rows"
}

proc occupy {xmin ymin xmax ymax} {
    foreach y $::row_ys {
        if {$y + $::row_height <= $ymin || $y >= $ymax} {
            continue
        }
        lappend ::occupied($y) [list $xmin $xmax]
    }
}

# Cells, partitions, placement blockages and the regions that keep other
# cells out
set logic {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set regions {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free spans of one row, each as {xmin xmax orient site}
proc free_spans {y} {
    set busy [lsort -integer -index 0 $::occupied($y)]
    set spans {}
    foreach segment $::segments($y) {
        lassign $segment xmin xmax orient site
        set start $xmin
        foreach interval $busy {
            lassign $interval from to
            if {$to <= $start || $from >= $xmax} {
                continue
            }
            if {$from > $start} {
                lappend spans [list $start $from $orient $site $xmin]
            }
            set start [expr {max($start, $to)}]
        }
        if {$start < $xmax} {
            lappend spans [list $start $xmax $orient $site $xmin]
        }
    }
    return $spans
}

# The free place for a cell of this width nearest the point, inside the box
# if one is given: {cost x y orient}, or empty
proc nearest_site {px py width {within {}}} {
    set best {}
    foreach y $::row_ys {
        set dy [expr {abs($y + $::row_height / 2 - $py)}]
        if {$dy > $::spare_search} {
            continue
        }
        if {$within ne {}} {
            lassign $within bxmin bymin bxmax bymax
            if {$y < $bymin || $y + $::row_height > $bymax} {
                continue
            }
        }
        foreach span [free_spans $y] {
            lassign $span from to orient site origin
            if {$within ne {}} {
                set from [expr {max($from, $bxmin)}]
                set to   [expr {min($to, $bxmax)}]
            }
            set x [expr {min(max($px - $width / 2, $from), $to - $width)}]
            set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
            if {$x < $from || $x + $width > $to} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $orient]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set group_centres {}
set spare_cells   0

# One group: the tie cell first, then the spares, each on the free site
# nearest the point. Every input is tied low, every output left open.
proc place_group {px py {region {}}} {
    set number [llength $::group_centres]
    set prefix "$::spare(prefix)${number}_"
    set within {}
    if {$region ne {}} {
        set within [lrange $region 1 4]
    }

    set tie_net [odb::dbNet_create $::block "${prefix}low"]
    set placed  {}
    foreach {kind master_name} [concat [list tie $::spare(tie)] $::spare(cells)] {
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set width [$master getWidth]
        set site  [nearest_site $px $py $width $within]
        if {$site eq {}} {
            foreach inst $placed {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $tie_net
            return 0
        }
        lassign $site cost x y orient
        set inst [odb::dbInst_create $::block $master "${prefix}$kind"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        occupy $x $y [expr {$x + $width}] [expr {$y + $::row_height}]
        if {$region ne {}} {
            [lindex $region 0] addInst $inst
        }
        lappend placed $inst

        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
    }

    # Repair must neither size nor remove what nothing reads
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1

    set xs [lmap inst $placed {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}}]
    set ys [lmap inst $placed {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lappend ::group_centres [list $cx $cy]
    incr ::spare_cells [llength $placed]
    return 1
}

proc nearest_group {x y} {
    set best {}
    foreach centre $::group_centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Both ends of every region, whose own cells are the only ones that reach
# its sites
foreach region $regions {
    lassign $region group xmin ymin xmax ymax
    set cy [expr {($ymin + $ymax) / 2}]
    foreach cx [list [expr {$xmin + $spare_pitch / 8}] [expr {$xmax - $spare_pitch / 8}]] {
        place_group $cx $cy $region
    }
}

proc logic_within {x y reach} {
    foreach centre $::logic {
        lassign $centre cx cy
        if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# Grid points, each moved to the nearest free site of the rows. A point
# with no standard cell within reach, whose nearest row lies beyond the
# search distance, or whose group would stand within half a pitch of
# another, gets none.
set die [$block getCoreArea]
for {set gy [expr {[$die yMin] + $spare_pitch / 2}]} {$gy < [$die yMax]} {incr gy $spare_pitch} {
    for {set gx [expr {[$die xMin] + $spare_pitch / 2}]} {$gx < [$die xMax]} {incr gx $spare_pitch} {
        if {![logic_within $gx $gy $spare_reach]} {
            continue
        }
        set site [nearest_site $gx $gy [expr {$spare_pitch / 10}]]
        if {$site eq {}} {
            continue
        }
        lassign $site cost x y
        set near [nearest_group $x $y]
        if {$near ne {} && $near < $spare_pitch / 2} {
            continue
        }
        place_group $x $y
    }
}

# Holes: a group at the standard cell farthest from any group, until every
# one lies within reach
set added 0
while 1 {
    set worst 0
    set worst_at {}
    foreach centre $logic {
        lassign $centre x y
        set distance [nearest_group $x $y]
        if {$distance > $worst} {
            set worst    $distance
            set worst_at $centre
        }
    }
    if {$worst <= $spare_reach} {
        break
    }
    if {$added >= $spare(max_added) || ![place_group {*}$worst_at]} {
        error "spares: a standard cell at [lmap value $worst_at {expr {$value / double($dbu)}}] um lies [format %.1f [expr {$worst / double($dbu)}]] um from the nearest group"
    }
    incr added
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build/5_place.spares.rpt w]
puts $report "groups $spare(prefix) [llength $group_centres]"
puts $report "groups_added_for_holes $added"
puts $report "spare_cells $spare_cells"
puts $report "logic_cells [llength $logic]"
puts $report "share_percent [format %.2f [expr {100.0 * $spare_cells / [llength $logic]}]]"
puts $report "largest_distance_um [format %.1f [expr {$worst / double($dbu)}]]"
foreach centre $group_centres {
    puts $report "group [format {%.2f %.2f} [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]"
}
close $report
puts "spares: [llength $group_centres] groups, $spare_cells cells, largest distance [format %.1f [expr {$worst / double($dbu)}]] um"
