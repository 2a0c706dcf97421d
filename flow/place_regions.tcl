# ============================================================================
# place_regions.tcl  Regions that hold one unit of the top
# ============================================================================

# A unit is named by its register patterns and takes with it every gate
# whose loads all lie in the unit, traced back from the registers' data
# pins. Its decoders and summary trees go with it, while the drivers of
# shared nets such as the reset stay outside. The region keeps other cells
# out, as the floorplan's regions do.

if {![info exists place(unit_regions)]} {
    return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc sequential {inst} {
    regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# Every signal input of a gate, and only D of a register, so that the scan
# and clock pins lead nowhere
proc data_nets {inst} {
    set register [sequential $inst]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($register && [[$iterm getMTerm] getName] ne "D")} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc loads_inside {net members} {
    upvar $members inside
    if {[$net getBTerms] ne {}} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![info exists inside([[$iterm getInst] getName])]} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set rows_bottom {}
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$rows_bottom eq "" || $y < $rows_bottom} {
        set rows_bottom $y
    }
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

foreach spec $place(unit_regions) {
    lassign $spec name where gap width patterns
    lassign $where side anchor_name
    set anchor [$block findInst $anchor_name]
    if {$side ne "west_of" || $anchor eq "NULL"} {
        error "unit region $name: $where"
    }

    # West of the anchor, from the lowest row up to the anchor's top
    set edge [$anchor getBBox]
    set x2   [expr {int(floor(([$edge xMin] - $gap * $dbu) / $site_width)) * $site_width}]
    set x1   [expr {$x2 - int(round($width * $dbu / $site_width)) * $site_width}]
    set y1   $rows_bottom
    set y2   [expr {$rows_bottom + int(([$edge yMax] - $rows_bottom) / $row_height) * $row_height}]

    # Registers
    array unset inside
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![sequential $inst]} {
            continue
        }
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                set inside([$inst getName]) 1
                lappend members $inst
                break
            }
        }
    }
    set registers [llength $members]
    if {$registers == 0} {
        error "unit region $name: no register matches $patterns"
    }

    # Gates
    set frontier $members
    while {$frontier ne {}} {
        set next {}
        foreach inst $frontier {
            foreach net [data_nets $inst] {
                foreach iterm [$net getITerms] {
                    set driver [$iterm getInst]
                    if {![$iterm isOutputSignal] || [info exists inside([$driver getName])]
                        || [[$driver getMaster] getType] ne "CORE" || [$driver getGroup] ne "NULL"
                        || [sequential $driver] || ![loads_inside $net inside]} {
                        continue
                    }
                    set inside([$driver getName]) 1
                    lappend members $driver
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set box_area [expr {($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
    puts [format "unit region %s: %d registers and %d gates, %.1f um2 in %.3f x %.3f um at (%.3f, %.3f), %.0f %% full" \
        $name $registers [expr {[llength $members] - $registers}] $area \
        [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {100.0 * $area / $box_area}]]
}
