# ============================================================================
# floorplan_top.tcl  Top outline from its partitions, regions and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] pins.tcl]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "no partition $name"
    }
    return $inst
}

proc width_of {inst} {
    [$inst getMaster] getWidth
}

proc height_of {inst} {
    [$inst getMaster] getHeight
}

set slices    [lmap name $floorplan(slices) {instance $name}]
set scheduler [instance $floorplan(scheduler)]

foreach lib [$db getLibs] {
    set site [$lib findSite $floorplan(site)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# ----------------------------------------------------------------------------
# Placement grid
# ----------------------------------------------------------------------------

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc lcm {a b} {
    expr {$a / [gcd $a $b] * $b}
}

# A partition's origin lies on the site grid and on the tracks of each of
# its signal pin layers, so that its pins stand on the top's tracks.
proc block_grid {inst} {
    set grid_x $::site_width
    set grid_y $::row_height
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                if {[$layer getDirection] eq "VERTICAL"} {
                    set grid_x [lcm $grid_x [$layer getPitch]]
                } else {
                    set grid_y [lcm $grid_y [$layer getPitch]]
                }
            }
        }
    }
    list $grid_x $grid_y
}

proc snap_up {value grid} {
    expr {int(ceil(double($value) / $grid)) * $grid}
}

proc snap_down {value grid} {
    expr {int(floor(double($value) / $grid)) * $grid}
}

proc snap_near {value grid} {
    expr {int(round(double($value) / $grid)) * $grid}
}

lassign [block_grid [lindex $slices 0]] slice_grid_x slice_grid_y
lassign [block_grid $scheduler] scheduler_grid_x scheduler_grid_y
puts [format "placement grid: slices %.3f x %.3f um, scheduler %.3f x %.3f um" \
    [um $slice_grid_x] [um $slice_grid_y] [um $scheduler_grid_x] [um $scheduler_grid_y]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Slices west to east, the least channel apart, with equal side margins
set slice_width  [width_of [lindex $slices 0]]
set slice_height [height_of [lindex $slices 0]]
set x [snap_up [dbu $floorplan(side_margin)] $slice_grid_x]
set slice_x {}
foreach slice $slices {
    lappend slice_x $x
    set x [snap_up [expr {$x + $slice_width + [dbu $floorplan(slice_channel)]}] $slice_grid_x]
}
set die_width [expr {[lindex $slice_x end] + $slice_width + [lindex $slice_x 0]}]

# South band: the scheduler centred under the row, so that its paths to
# slice 0 and slice 3 are equal
set scheduler_width  [width_of $scheduler]
set scheduler_height [height_of $scheduler]
set scheduler_x [snap_near [expr {($die_width - $scheduler_width) / 2.0}] $scheduler_grid_x]
set scheduler_y [snap_up [dbu $floorplan(south_margin)] $scheduler_grid_y]

# The slices as close above the band as the command wires allow, and the
# north strip above them
set band_top    [expr {$scheduler_y + $scheduler_height}]
set slice_y     [snap_down [expr {$band_top + [dbu $floorplan(band_channel)]}] $slice_grid_y]
set slice_top   [expr {$slice_y + $slice_height}]
set die_height  [snap_up [expr {$slice_top + [dbu $floorplan(north_strip)]}] $row_height]

# The core stops short of the north and south edges, because the rails'
# vias up to the M7 straps would otherwise stand within the M5 spacing of
# the edge pins' inner ends.
set core_inset  [expr {$floorplan(core_inset_rows) * $row_height}]
initialize_floorplan -die_area  [list 0 0 [um $die_width] [um $die_height]] \
                     -core_area [list 0 [um $core_inset] [um $die_width] [um [expr {$die_height - $core_inset}]]] \
                     -site $floorplan(site)
source $::env(KIT_TRACKS)

foreach slice $slices x $slice_x {
    $slice setOrient $floorplan(orientation)
    $slice setLocation $x $slice_y
    $slice setPlacementStatus FIRM
}
$scheduler setOrient $floorplan(orientation)
$scheduler setLocation $scheduler_x $scheduler_y
$scheduler setPlacementStatus FIRM

set slice_channels [lmap left [lrange $slice_x 0 end-1] right [lrange $slice_x 1 end] {
    um [expr {$right - $left - $slice_width}]
}]
set band_channel [um [expr {$slice_y - $band_top}]]
set west_path [um [expr {($scheduler_x + $scheduler_width / 2) - ([lindex $slice_x 0] + $slice_width / 2)}]]
set east_path [um [expr {([lindex $slice_x end] + $slice_width / 2) - ($scheduler_x + $scheduler_width / 2)}]]

puts [format "outline: die %.3f x %.3f um, slice channels %s um, band channel %.3f um" \
    [um $die_width] [um $die_height] [join [lmap c $slice_channels {format %.3f $c}] " "] $band_channel]
puts [format "scheduler: %.3f um from slice 0 and %.3f um from slice 3, centre to centre" $west_path $east_path]

set record [open $build/2_floorplan.outline w]
puts $record "width [um $die_width]"
puts $record "height [um $die_height]"
puts $record "bound partitions"
puts $record "slice_channels $slice_channels"
puts $record "band_channel $band_channel"
close $record

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows beside a partition narrower than 14 um would get no tap, so none are
# kept: the channels between slices hold wires only.
tapcell -distance       $floorplan(tap_distance) \
        -tapcell_master $floorplan(tap_cell) \
        -endcap_master  $floorplan(tap_cell) \
        -halo_width_x   $floorplan(halo) \
        -halo_width_y   $floorplan(halo) \
        -row_min_width  $floorplan(row_min_width)

# ----------------------------------------------------------------------------
# Band channel
# ----------------------------------------------------------------------------

# The command wires of slices 0 and 3 run along the channel, so the top's
# own cells may fill it only to a share of its area
if {$floorplan(band_channel_density) < 100} {
    create_blockage -region [list 0 [um $band_top] [um $die_width] [um $slice_y]] \
                    -max_density $floorplan(band_channel_density)
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The stretch of an instance's edge that its own pins leave free, west or
# east of them
proc free_span {name edge side} {
    set inst  [instance $name]
    set box   [$inst getBBox]
    set first [$box xMax]
    set last  [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {$edge eq "north" ? [$pin yMax] == [$box yMax] : [$pin yMin] == [$box yMin]} {
            set first [expr {min($first, [$pin xMin])}]
            set last  [expr {max($last, [$pin xMax])}]
        }
    }
    set margin [dbu $::floorplan(pin_corner_margin)]
    if {$side eq "west"} {
        return [list [expr {[$box xMin] + $margin}] [expr {$first - $margin}]]
    }
    list [expr {$last + $margin}] [expr {[$box xMax] - $margin}]
}

# The north strip between the data pins of two neighbouring slices
proc strip_between {west east} {
    set low  [lindex [free_span $west north east] 0]
    set high [lindex [free_span $east north west] 1]
    set box  [[instance $west] getBBox]
    set low  [snap_up $low $::site_width]
    set high [snap_down $high $::site_width]
    list $low [expr {[$box yMax] + [dbu $::floorplan(halo)]}] $high [[$::block getDieArea] yMax]
}

foreach spec $floorplan(regions) {
    lassign $spec name where patterns
    lassign $where kind west east
    if {$kind ne "between"} {
        error "region $name: $where"
    }
    set box [strip_between $west $east]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "region $name: no instance matches $patterns"
    }
    puts [format "region %s: %d registers in %.3f x %.3f um at (%.3f, %.3f)" $name $members \
        [um [expr {[lindex $box 2] - [lindex $box 0]}]] [um [expr {[lindex $box 3] - [lindex $box 1]}]] \
        [um [lindex $box 0]] [um [lindex $box 1]]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The partition pin that a port's net reaches
proc block_pin {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    error "port $port reaches no partition pin"
}

proc centre_along {box edge} {
    if {$edge in {north south}} {
        expr {([$box xMin] + [$box xMax]) / 2}
    } else {
        expr {([$box yMin] + [$box yMax]) / 2}
    }
}

# Centre of an instance or of one of its pin buses (INST/BUS)
proc anchor_centre {name edge} {
    if {[regexp {^(\w+)/(\w+)$} $name -> inst_name bus]} {
        set positions {}
        foreach iterm [[instance $inst_name] getITerms] {
            regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} base
            if {$base eq $bus} {
                lappend positions [centre_along [$iterm getBBox] $edge]
            }
        }
        return [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2}]
    }
    centre_along [[instance $name] getBBox] $edge
}

# Middle of the stretch of a north or south edge between an instance and
# the die's corner on one side
proc band_centre {name side} {
    set box [[instance $name] getBBox]
    set die [$::block getDieArea]
    if {$side eq "west"} {
        return [expr {([$die xMin] + [$box xMin]) / 2}]
    }
    expr {([$box xMax] + [$die xMax]) / 2}
}

foreach spec $floorplan(pin_groups) {
    lassign $spec edge layers anchor ports
    switch [lindex $anchor 0] {
        over {
            set name [lindex $layers 0]
            set placed 0
            foreach port [pin_order [list $ports]] {
                put_pin $port $edge [centre_along [[block_pin $port] getBBox] $edge] $name
                incr placed
            }
            puts "$edge edge: $placed pins over their partition pins on $name"
        }
        west_of -
        east_of {
            set side [lindex [split [lindex $anchor 0] _] 0]
            set span [free_span [lindex $anchor 1] $edge $side]
            set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
            place_edge $edge $layers [list $ports] $centre $span
        }
        centre {
            place_edge $edge $layers [list $ports] [anchor_centre [lindex $anchor 1] $edge]
        }
        west_band -
        east_band {
            set side [lindex [split [lindex $anchor 0] _] 0]
            place_edge $edge $layers [list $ports] [band_centre [lindex $anchor 1] $side]
        }
        default {
            error "pin group anchor $anchor"
        }
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

run_hook floorplan
write_stage 2_floorplan
