# ============================================================================
# pdn.tcl  Supply rails, straps over the macros and supply pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The straps run across the whole core, macros and partitions included. In
# a partition the top strap layer holds its supply pins.
if {$pdn(pin_layer) ne ""} {
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
} else {
    define_pdn_grid -name core -voltage_domains CORE
}

add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins

foreach {layer strap} $common(straps) {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Vias from the rails to the first strap layer and between strap layers
proc connect_layers {grid lower upper} {
    set cut_pitch {}
    if {[info exists ::pdn(cut_pitch)] && [dict exists $::pdn(cut_pitch) $lower-$upper]} {
        set cut_pitch [list -cut_pitch [dict get $::pdn(cut_pitch) $lower-$upper]]
    }
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$cut_pitch
}

connect_layers core M1 M2
set lower M2
foreach {layer strap} $common(straps) {
    connect_layers core $lower $layer
    set lower $layer
}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The supply pins of the macros (M4) and of the partitions (M6) lie under
# the first strap layer, which joins them.
proc supply_pin_layer {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    return [[$box getTechLayer] getName]
                }
            }
        }
    }
    error "[$master getName] has no supply pin"
}

set macro_masters {}
set macro_layers  {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
        lappend macro_layers [supply_pin_layer $master]
    }
}

if {$macro_masters ne {}} {
    if {[llength [lsort -unique $macro_layers]] > 1} {
        error "macro supply pins on several layers: $macro_masters on $macro_layers"
    }
    define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
        -halo $pdn(macro_halo)
    connect_layers macros [lindex $macro_layers 0] [lindex $common(straps) 0]
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net [supply_nets] {
    check_power_grid -net $net -floorplanning -error_file $build/3_pdn.$net.rpt
}

run_hook pdn
write_stage 3_pdn
