# ============================================================================
# scan_swap.tcl  Flops become their scan twins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_pdn

set block  [ord::get_db_block]
set db     [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm $scan(enable_port)]
if {$enable_port eq "NULL"} {
    error "no port $scan(enable_port)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan(enable_port)]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The kit's scan flops have no pin-compatible twin, so each flop is made
# anew under its own name with its nets and its region's group, and the old
# one goes. Flops that scan(keep_plain) names stay as they are and join no
# chain.
set keep_plain [expr {[info exists scan(keep_plain)] ? $scan(keep_plain) : {}}]
set swapped 0
set plain   0
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        continue
    }
    if {$keep_plain ne {} && [regexp $keep_plain [$inst getName]]} {
        incr plain
        continue
    }
    if {![regexp $scan(flop_pattern) $name -> drive vt]} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    set master [$db findMaster [format $scan(scan_master) $drive $vt]]
    if {$master eq "NULL"} {
        lappend refused "[$inst getName] ($name, no twin)"
        continue
    }

    set inst_name [$inst getName]
    set twin [odb::dbInst_create $block $master scan_twin_$swapped]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $enable_net
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}

if {$refused ne {}} {
    error "flops without a scan twin: [llength $refused], such as [lrange $refused 0 4]"
}
if {$keep_plain ne {} && $plain == 0} {
    error "scan(keep_plain) names no flop"
}
puts "scan: $swapped flops swapped, $plain kept plain"

global_connect

run_hook scan
write_stage 4_scan
