# ============================================================================
# frozen.tcl  New netlist in the base floorplan and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc rect {corners} {
    set box [odb::Rect]
    $box init {*}$corners
    return $box
}

# ----------------------------------------------------------------------------
# Base floorplan
# ----------------------------------------------------------------------------

# The layout tool holds one database at a time, so every object of the base
# is read into lists here and the database is cleared before the new netlist
# is linked.
read_db $::env(FLOW_BASE_DB)
set block [ord::get_db_block]

# Kept in one array, because the SDC read later sets globals such as core
set base(dbu)  [$block getDbUnitsPerMicron]

set base(die)  [corners [$block getDieArea]]
set base(core) [corners [$block getCoreArea]]

set base(rows) {}
foreach row [$block getRows] {
    lappend base(rows) [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] \
                             [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
}

set base(tracks) {}
foreach grid [$block getTrackGrids] {
    set along_x {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend along_x [$grid getGridPatternX $index]
    }
    set along_y {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend along_y [$grid getGridPatternY $index]
    }
    lappend base(tracks) [list [[$grid getTechLayer] getName] $along_x $along_y]
}

# Ports with each pin's status and shapes
set base(ports) {}
foreach bterm [$block getBTerms] {
    set pins {}
    foreach bpin [$bterm getBPins] {
        set shapes [lmap box [$bpin getBoxes] {
            concat [[$box getTechLayer] getName] [corners $box]
        }]
        lappend pins [list [$bpin getPlacementStatus] $shapes]
    }
    lappend base(ports) [list [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$bterm getNet] getName] $pins]
}

# Every placed instance: macros, partitions, taps and end caps
set base(placed) {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set master [$inst getMaster]
    lappend base(placed) [list [$inst getName] [$master getName] [$master getWidth] [$master getHeight] \
                               [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
}

set base(blockages) {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        error "base: blockage of instance [[$blockage getInstance] getName]"
    }
    lappend base(blockages) [list [corners [$blockage getBBox]] [$blockage getMaxDensity] [$blockage isSoft]]
}

set base(obstructions) {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] ne "NULL"} {
        error "base: obstruction of instance [[$obstruction getInstance] getName]"
    }
    lappend base(obstructions) [list [[$box getTechLayer] getName] [corners $box]]
}

# Regions with their groups and members
set base(regions) {}
foreach region [$block getRegions] {
    set groups [lmap group [$region getGroups] {
        list [$group getName] [lmap inst [$group getInsts] {$inst getName}]
    }]
    lappend base(regions) [list [$region getName] [$region getRegionType] \
                                [lmap box [$region getBoundaries] {corners $box}] $groups]
}

# ----------------------------------------------------------------------------
# Base power grid
# ----------------------------------------------------------------------------

set via_fields {
    NumCutCols NumCutRows XCutSize YCutSize XCutSpacing YCutSpacing
    XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure
    XOrigin YOrigin XBottomOffset YBottomOffset XTopOffset YTopOffset
}

# Vias of the block: generated ones by their parameters, others by shapes
set base(vias) {}
foreach via [$block getVias] {
    set rule [$via getViaGenerateRule]
    set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
    if {[$via hasParams]} {
        set params [$via getViaParams]
        set values [list [[$params getBottomLayer] getName] [[$params getCutLayer] getName] \
                         [[$params getTopLayer] getName]]
        foreach field $via_fields {
            lappend values [$params get$field]
        }
        lappend base(vias) [list [$via getName] $rule params $values]
    } else {
        set shapes [lmap box [$via getBoxes] {concat [[$box getTechLayer] getName] [corners $box]}]
        lappend base(vias) [list [$via getName] $rule shapes $shapes]
    }
}

# Special nets, one entry a wire: wire type, then its shapes and vias
set base(supplies) {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set wires {}
    foreach wire [$net getSWires] {
        set boxes {}
        foreach box [$wire getWires] {
            if {[$box getDirection] ne "0"} {
                error "base: [$net getName] has a shape with a direction, which is not copied"
            }
            if {![$box isVia]} {
                lappend boxes [list shape [$box getWireShapeType] [[$box getTechLayer] getName] [corners $box]]
            } elseif {[$box getBlockVia] ne "NULL"} {
                lappend boxes [list via [$box getWireShapeType] [[$box getBlockVia] getName] [$box getViaXY]]
            } else {
                lappend boxes [list tech_via [$box getWireShapeType] [[$box getTechVia] getName] [$box getViaXY]]
            }
        }
        lappend wires [list [$wire getWireType] $boxes]
    }
    lappend base(supplies) [list [$net getName] [$net getSigType] $wires]
}

set base(connections) {}
foreach rule [$block getGlobalConnects] {
    set region [$rule getRegion]
    lappend base(connections) [list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern] \
                                    [expr {$region eq "NULL" ? "" : [$region getName]}]]
}

set base(name) [$block getName]
ord::clear

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$base(name) ne $level || $dbu != $base(dbu)} {
    error "base is $base(name) at $base(dbu) units a micron, the new netlist $level at $dbu"
}

proc layer {name} {
    set found [$::tech findLayer $name]
    if {$found eq "NULL"} {
        error "no layer $name"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------

$block setDieArea  [rect $base(die)]
$block setCoreArea [rect $base(core)]

foreach row $base(rows) {
    lassign $row name site_name x y orient direction count spacing
    set site "NULL"
    foreach lib [$db getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} break
    }
    if {$site eq "NULL"} {
        error "no site $site_name"
    }
    odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
}

foreach track $base(tracks) {
    lassign $track name along_x along_y
    set grid [odb::dbTrackGrid_create $block [layer $name]]
    foreach pattern $along_x {
        $grid addGridPatternX {*}$pattern
    }
    foreach pattern $along_y {
        $grid addGridPatternY {*}$pattern
    }
}

# ----------------------------------------------------------------------------
# Macros, partitions, taps and end caps
# ----------------------------------------------------------------------------

# An instance of the base that the new netlist lacks must be physical only,
# such as a tap. A macro keeps its master and size.
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

set created 0
foreach entry $base(placed) {
    lassign $entry name master_name width height location orient status source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![physical_only $master]} {
            error "$name ($master_name) is placed in the base and missing from the new netlist"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setSourceType $source
        incr created
    } elseif {[[$inst getMaster] getName] ne $master_name} {
        error "$name is a [[$inst getMaster] getName] in the new netlist and a $master_name in the base"
    }
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        error "$master_name is [um [$master getWidth]] x [um [$master getHeight]] um, [um $width] x [um $height] um in the base"
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}
if {$unplaced ne {}} {
    error "macros that the base does not place: $unplaced"
}

# ----------------------------------------------------------------------------
# Blockages, obstructions and regions
# ----------------------------------------------------------------------------

foreach entry $base(blockages) {
    lassign $entry box density soft
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $density
    if {$soft} {
        $blockage setSoft
    }
}

foreach entry $base(obstructions) {
    lassign $entry name box
    odb::dbObstruction_create $block [layer $name] {*}$box
}

# A group keeps the base's members that the new netlist still has, and takes
# in each new instance that the level's region patterns name.
proc region_patterns {name} {
    if {[info exists ::floorplan(regions)]} {
        foreach spec $::floorplan(regions) {
            if {[lindex $spec 0] eq $name} {
                return [lindex $spec 2]
            }
        }
    }
    return {}
}

foreach entry $base(regions) {
    lassign $entry name type boxes groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    foreach spec $groups {
        lassign $spec group_name members
        set group [odb::dbGroup_create $region $group_name]
        set kept 0
        foreach member $members {
            set inst [$block findInst $member]
            if {$inst ne "NULL"} {
                $group addInst $inst
                incr kept
            }
        }
        set joined 0
        set patterns [region_patterns $name]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} {
                continue
            }
            foreach pattern $patterns {
                if {[regexp $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "region $name: $kept of [llength $members] base members kept, $joined new ones joined"
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

foreach entry $base(vias) {
    lassign $entry name rule kind values
    set via [odb::dbVia_create $block $name]
    if {$rule ne ""} {
        $via setViaGenerateRule [$tech findViaGenerateRule $rule]
    }
    if {$kind eq "params"} {
        set params [odb::new_dbViaParams]
        $params setBottomLayer [layer [lindex $values 0]]
        $params setCutLayer [layer [lindex $values 1]]
        $params setTopLayer [layer [lindex $values 2]]
        foreach field $via_fields value [lrange $values 3 end] {
            $params set$field $value
        }
        $via setViaParams $params
    } else {
        foreach shape $values {
            odb::dbBox_create $via [layer [lindex $shape 0]] {*}[lrange $shape 1 end]
        }
    }
}

foreach entry $base(supplies) {
    lassign $entry name type wires
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    foreach wire $wires {
        lassign $wire wire_type boxes
        set swire [odb::dbSWire_create $net $wire_type]
        foreach box $boxes {
            lassign $box kind shape name where
            switch $kind {
                shape {
                    odb::dbSBox_create $swire [layer $name] {*}$where $shape
                }
                via {
                    odb::dbSBox_create $swire [$block findVia $name] {*}$where $shape
                }
                tech_via {
                    odb::dbSBox_create $swire [$tech findVia $name] {*}$where $shape
                }
            }
        }
    }
}

foreach entry $base(connections) {
    lassign $entry name inst_pattern pin_pattern region
    set kind [expr {[[$block findNet $name] getSigType] eq "GROUND" ? "-ground" : "-power"}]
    set options [list -net $name -inst_pattern $inst_pattern -pin_pattern $pin_pattern $kind]
    if {$region ne ""} {
        lappend options -region $region
    }
    add_global_connection {*}$options
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The ports must be exactly the base's: a supply port is made here, a signal
# port must come with the netlist.
set missing {}
set names {}
foreach entry $base(ports) {
    lassign $entry name type direction net_name pins
    lappend names $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" && $type in {POWER GROUND}} {
        set bterm [odb::dbBTerm_create [$block findNet $net_name] $name]
        $bterm setSigType $type
        $bterm setIoType $direction
        $bterm setSpecial
    }
    if {$bterm eq "NULL"} {
        lappend missing $name
        continue
    }
    foreach pin $pins {
        lassign $pin status shapes
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin [layer [lindex $shape 0]] {*}[lrange $shape 1 end]
        }
        $bpin setPlacementStatus $status
    }
}
set extra {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $names} {
        lappend extra [$bterm getName]
    }
}
if {$missing ne {} || $extra ne {}} {
    error "ports of the base missing: [lrange $missing 0 9], ports the base lacks: [lrange $extra 0 9]"
}

global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every object of the base must be here once more
proc count_boxes {net} {
    set count 0
    foreach wire [$net getSWires] {
        incr count [llength [$wire getWires]]
    }
    return $count
}

set faults {}
foreach {what before now} [list \
    rows         [llength $base(rows)]         [llength [$block getRows]] \
    tracks       [llength $base(tracks)]       [llength [$block getTrackGrids]] \
    blockages    [llength $base(blockages)]    [llength [$block getBlockages]] \
    obstructions [llength $base(obstructions)] [llength [$block getObstructions]] \
    regions      [llength $base(regions)]      [llength [$block getRegions]] \
    vias         [llength $base(vias)]         [llength [$block getVias]]] {
    if {$before != $now} {
        lappend faults "$what: $now, $before in the base"
    }
}
foreach entry $base(supplies) {
    lassign $entry name type wires
    set before 0
    foreach wire $wires {
        incr before [llength [lindex $wire 1]]
    }
    set now [count_boxes [$block findNet $name]]
    if {$before != $now} {
        lappend faults "$name: $now shapes, $before in the base"
    }
}
if {$faults ne {}} {
    error "frozen: [join $faults {, }]"
}

check_macros

foreach net [supply_nets] {
    check_power_grid -net $net -floorplanning -error_file $build/3_pdn.$net.rpt
}

puts [format "frozen: die %.3f x %.3f um, %d rows, %d placed instances (%d made), %d ports, %d blockages, %d regions, %s" \
    [um [expr {[lindex $base(die) 2] - [lindex $base(die) 0]}]] [um [expr {[lindex $base(die) 3] - [lindex $base(die) 1]}]] \
    [llength $base(rows)] [llength $base(placed)] $created [llength $base(ports)] [llength $base(blockages)] [llength $base(regions)] \
    [join [lmap net [supply_nets] {format "%s %d shapes" $net [count_boxes [$block findNet $net]]}] ", "]]

write_stage 3_pdn
