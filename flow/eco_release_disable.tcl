# ============================================================================
# eco_release_disable.tcl  Metal change for CTRL bit 1 on spares
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_stage_corners 8_final
run_hook eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Logic evaluation
# ----------------------------------------------------------------------------

# Taps are found by what they compute, not by name, because repair renames
# buffers and their nets in every layout. Each net is evaluated as a word
# of random vectors over the flip-flops, ports and partition pins that
# bound its cone.
set vectors 1024
set mask    [expr {(1 << $vectors) - 1}]
expr {srand(7)}

proc random_word {} {
    set word 0
    for {set bit 0} {$bit < $::vectors} {incr bit 30} {
        set word [expr {($word << 30) | int(rand() * 1073741824)}]
    }
    return [expr {$word & $::mask}]
}

# Output pin function of a cell as a proc over its input pins, or empty
# where the output comes from state (flip-flops, clock gates, partitions)
proc cell_function {master pin} {
    set key $master/$pin
    if {[info exists ::cell_functions($key)]} {
        return $::cell_functions($key)
    }
    set ::cell_functions($key) {}
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        return {}
    }
    set function {}
    set inputs {}
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        if {[get_name $lib_pin] eq $pin} {
            set function [get_property $lib_pin function]
        } elseif {[get_property $lib_pin direction] eq "input"} {
            lappend inputs [get_name $lib_pin]
        }
    }
    if {$function eq ""} {
        return {}
    }
    set body ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]|\S} $function] {
        switch -regexp -- $token {
            {^[A-Za-z_]} {
                if {$token ni $inputs} {
                    return {}
                }
                append body "\$v($token)"
            }
            {^0$}       { append body 0 }
            {^1$}       { append body -1 }
            {^!$}       { append body ~ }
            {^[*&]$}    { append body & }
            {^[+|]$}    { append body | }
            {^[\^()]$}  { append body $token }
            default     { return {} }
        }
    }
    set name ::cell_function::[string map {/ .} $key]
    namespace eval ::cell_function {}
    proc $name {values} "upvar \$values v; expr {($body) & \$::mask}"
    set ::cell_functions($key) $name
    return $name
}

proc leaf_value {key} {
    if {![info exists ::leaves($key)]} {
        set ::leaves($key) [random_word]
    }
    return $::leaves($key)
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Value of a net by name, with nets and input pins optionally overridden
proc net_value {name} {
    if {[info exists ::values($name)]} {
        return $::values($name)
    }
    if {[info exists ::net_override($name)]} {
        return [set ::values($name) $::net_override($name)]
    }
    set net [$::block findNet $name]
    set driver [expr {$net eq "NULL" ? "" : [output_iterm $net]}]
    set function {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![[$inst getMaster] isBlock]} {
            set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
        }
    }
    if {$function eq ""} {
        return [set ::values($name) [leaf_value $name]]
    }
    array set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[info exists ::pin_override([$inst getName]/$pin)]} {
            set pins($pin) $::pin_override([$inst getName]/$pin)
        } elseif {[$iterm getNet] eq "NULL"} {
            set pins($pin) [leaf_value [$inst getName]/$pin]
        } else {
            set pins($pin) [net_value [[$iterm getNet] getName]]
        }
    }
    return [set ::values($name) [$function pins]]
}

proc forget_values {} {
    array unset ::values
    array unset ::net_override
    array unset ::pin_override
}

# Nets of the combinational cone behind a net, the net included
proc cone_nets {name {seen {}}} {
    if {[dict exists $seen $name]} {
        return $seen
    }
    set net [$::block findNet $name]
    set driver [output_iterm $net]
    if {$driver eq ""} {
        return $seen
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]
        || [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""} {
        return $seen
    }
    dict set seen $name 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set seen [cone_nets [[$iterm getNet] getName] $seen]
        }
    }
    return $seen
}

# ----------------------------------------------------------------------------
# Registers and the point each tap is looked for from
# ----------------------------------------------------------------------------

# Synthesis names a register after its RTL signal with a suffix for the
# flip-flop kind (u_regport.cfg_sleep_enable$_SDFFE_PP1P_)
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    dict lappend registers [regsub {\$.*$} $plain ""] $inst
}

proc register {name} {
    set hits [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
    if {[llength $hits] != 1} {
        error "eco: [llength $hits] flip-flops named $name, one expected"
    }
    return [lindex $hits 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is unconnected"
    }
    return [[$iterm getNet] getName]
}

# True value of a register, from QN or Q
proc register_value {name} {
    set inst [register $name]
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set value [leaf_value [[$iterm getNet] getName]]
            return [expr {$pin eq "QN" ? ~$value & $::mask : $value}]
        }
    }
    return [leaf_value $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc um {point} {
    format "%.1f, %.1f" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]
}

# Of the nets that compute one of the values, the one whose driver lies
# nearest the point. Two at the same distance make the tap ambiguous.
proc nearest_net {label names values point} {
    set found {}
    foreach name $names {
        if {[net_value $name] ni $values} {
            continue
        }
        set driver [output_iterm [$::block findNet $name]]
        lappend found [list [distance [centre [$driver getInst]] $point] $name]
    }
    set found [lsort -real -index 0 $found]
    if {$found eq {}} {
        error "eco: no net computes $label"
    }
    if {[llength $found] > 1 && [lindex $found 0 0] == [lindex $found 1 0]} {
        error "eco: $label is ambiguous ([lindex $found 0 1], [lindex $found 1 1])"
    }
    puts "tap $label: [lindex $found 0 1], nearest of [llength $found]"
    return [lindex $found 0 1]
}

set sleep_enable [register u_regport.cfg_sleep_enable]
set port_point   [centre $sleep_enable]

# Address flips mostly in the low three bits, so that every register of
# the map is selected often among the vectors
set high_bits 0
for {set draw 0} {$draw < 3} {incr draw} {
    set high_bits [expr {$high_bits | [random_word]}]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set word [random_word]
    if {$bit >= 3} {
        set word [expr {$word & ~$high_bits & $mask}]
    }
    set ::leaves([pin_net [register u_regport.port_addr\[$bit\]] QN]) [expr {~$word & $mask}]
    set address($bit) $word
}

proc address_is {value} {
    set result $::mask
    for {set bit 0} {$bit < 8} {incr bit} {
        set word [expr {(($value >> $bit) & 1) ? $::address($bit) : ~$::address($bit) & $::mask}]
        set result [expr {$result & $word}]
    }
    return $result
}

set write      [register_value u_regport.port_write]
set access     [expr {[register_value u_regport.u_req_sync.sync_out] & ~[register_value u_regport.core_ack] & $mask}]
set core_reset [register_value u_core_rst.rst_n]
set ctrl_value [expr {$core_reset & $access & $write & [address_is 1]}]

# ----------------------------------------------------------------------------
# Taps of the register port
# ----------------------------------------------------------------------------

# The CTRL strobe and hold come from the cone of the sleep enable's D,
# which the new bit repeats. Synthesis may build that cone as an AOI22 of
# strobe and hold or as an OA22 whose strobe stands one gate deeper, with
# no hold net at all. The hold term may therefore be the strobe's
# complement: the new bit's AND with the core reset makes both serve.
set sleep_cone [dict keys [cone_nets [pin_net $sleep_enable D]]]
set tap(ctrl_write) [nearest_net ctrl_write $sleep_cone [list $ctrl_value] $port_point]
set tap(ctrl_hold)  [nearest_net ctrl_hold $sleep_cone \
    [list [expr {$core_reset & ~$ctrl_value & $mask}] [expr {~$ctrl_value & $mask}]] $port_point]

set tap(wdata1_n)   [pin_net [register u_regport.port_wdata\[1\]] QN]
set tap(clock_leaf) [pin_net $sleep_enable CLK]

# Core reset: the leaf of the synchronizer's buffer tree nearest the port
set reset_nets {}
set pending [list [pin_net [register u_core_rst.rst_n] QN]]
while {$pending ne {}} {
    set name    [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$name in $reset_nets} {
        continue
    }
    lappend reset_nets $name
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
            && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [[$output getNet] getName]
        }
    }
}
set tap(core_rst_n) [nearest_net core_rst_n $reset_nets $core_reset $port_point]

# Decode terms of the read data, from the cones of every read data bit
set read_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regport\.core_rdata\\?\[\d+\\?\]\$} [$inst getName]]} {
        set read_nets [cone_nets [pin_net $inst D] $read_nets]
    }
}
set read_nets [dict keys $read_nets]
set tap(not_ctrl_write) [nearest_net not_ctrl_write $read_nets \
    [expr {~([address_is 1] & ~$write) & $mask}] $port_point]
set tap(not_id_write) [nearest_net not_id_write $read_nets \
    [expr {~([address_is 0] & ~$write) & $mask}] $port_point]

# ----------------------------------------------------------------------------
# Read data model of bits 0 and 1
# ----------------------------------------------------------------------------

set release_disable [expr {~[leaf_value release_disable_n] & $mask}]

proc read_value {bit identity new} {
    set registers [list \
        0 [expr {(($identity >> $bit) & 1) ? $::mask : 0}] \
        1 [expr {$bit == 0 ? [register_value u_regport.cfg_sleep_enable] : ($new ? $::release_disable : 0)}] \
        2 [register_value stat_awake_q\[$bit\]] \
        3 [register_value u_regport.ops_count\[$bit\]] \
        4 [register_value u_regport.replay_count\[$bit\]] \
        5 [register_value u_regport.wake_count\[$bit\]] \
        6 [register_value u_regport.scratch\[$bit\]] \
        7 [register_value u_regport.release_count\[$bit\]]]
    set value 0
    foreach {address word} $registers {
        set value [expr {$value | ([address_is $address] & $word)}]
    }
    return $value
}

# Next value of a read data flip-flop: the register on a read, held
# between accesses
proc read_next {bit identity new} {
    set held [register_value u_regport.core_rdata\[$bit\]]
    expr {(($::access & ~$::write & [read_value $bit $identity $new]) | (~$::access & $held)) & $::mask}
}

set old_identity 0x0F0A0101
set new_identity 0x0F0A0102
foreach bit {0 1} {
    set read_d($bit) [pin_net [register u_regport.core_rdata\[$bit\]] D]
    if {[net_value $read_d($bit)] != [read_next $bit $old_identity 0]} {
        error "eco: D of core_rdata\[$bit\] does not match the register map"
    }
}

# ----------------------------------------------------------------------------
# Taps of the read data
# ----------------------------------------------------------------------------

# Bit 1 gains the terms of ID and CTRL through an OR2 in front of one input
# of the gate that drives D. Exactly one input must take it.
set read1_gate [[output_iterm [$block findNet $read_d(1)]] getInst]
set oai_value  [expr {~(([net_value $tap(not_ctrl_write)] | [leaf_value release_disable_n]) \
    & [net_value $tap(not_id_write)]) & $mask}]
set read1_found {}
foreach iterm [$read1_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [$net getBTerms] ne ""} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    set value [expr {[net_value [$net getName]] | $oai_value}]
    forget_values
    set ::pin_override([$read1_gate getName]/$pin) $value
    if {[net_value $read_d(1)] == [read_next 1 $new_identity 1]} {
        lappend read1_found [list $iterm [$net getName]]
    }
    forget_values
}
if {[llength $read1_found] != 1} {
    error "eco: [llength $read1_found] inputs of [$read1_gate getName] take the bit 1 terms, one expected"
}
lassign [lindex $read1_found 0] read1_pin tap(read1_value)
puts "tap read1_value: $tap(read1_value) at [$read1_gate getName]/[[$read1_pin getMTerm] getName]"

# Bit 0 loses the ID term: the one pin of its cone on the ID decode that,
# held high, leaves exactly the new map
set read0_nets [dict keys [cone_nets $read_d(0)]]
set read0_insts [lmap name $read0_nets {[output_iterm [$block findNet $name]] getInst}]
set bit0_found {}
foreach name $read0_nets {
    if {[net_value $name] ni [list [address_is 0] [expr {~[address_is 0] & $mask}]]} {
        continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] ni $read0_insts} {
            continue
        }
        forget_values
        set ::pin_override([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $mask
        if {[net_value $read_d(0)] == [read_next 0 $new_identity 1]} {
            lappend bit0_found [list $iterm $name]
        }
        forget_values
    }
}
if {[llength $bit0_found] != 1} {
    error "eco: [llength $bit0_found] pins of the bit 0 cone remove the ID term, one expected"
}
lassign [lindex $bit0_found 0] bit0_pin tap(not_id)
puts "tap not_id: $tap(not_id) at [[$bit0_pin getInst] getName]/[[$bit0_pin getMTerm] getName]"

# ----------------------------------------------------------------------------
# Taps of the intake
# ----------------------------------------------------------------------------

# Every load of op_last[s], behind whatever inverter the layout holds,
# moves to the clearing gate. Repair buffers on the complement are followed
# to their inverters. A logic load on the complement would keep the old
# function, so it stops the change.
foreach source {0 1 2} {
    set flop [register u_intake.op_last\[$source\]]
    set tap(op_last_n$source) [pin_net $flop QN]
    set last_value [register_value u_intake.op_last\[$source\]]
    set true_nets {}
    set complement [list $tap(op_last_n$source)]
    while {$complement ne {}} {
        set complement [lassign $complement name]
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF} $master] && $pin eq "SI"} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || ![regexp {^(INV|BUF)} $master]} {
                error "eco: op_last\[$source\] reaches [$inst getName]/$pin in complement"
            }
            if {[regexp {^BUF} $master]} {
                lappend complement [[$output getNet] getName]
                continue
            }
            if {[net_value [[$output getNet] getName]] != $last_value} {
                error "eco: [$inst getName] does not give op_last\[$source\]"
            }
            lappend true_nets [[$output getNet] getName]
        }
    }
    if {[llength $true_nets] != 1} {
        error "eco: op_last\[$source\] has [llength $true_nets] inverters, one expected"
    }
    set tap(op_last$source) [lindex $true_nets 0]
    set last_loads($source) {}
    foreach iterm [[$block findNet $tap(op_last$source)] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend last_loads($source) $iterm
        }
    }
    if {$last_loads($source) eq {}} {
        error "eco: op_last\[$source\] drives nothing"
    }
    puts "tap op_last\[$source\]: $tap(op_last$source), [llength $last_loads($source)] loads"
}

# ----------------------------------------------------------------------------
# Expected values after the change
# ----------------------------------------------------------------------------

forget_values
set expected(release_disable_d) [expr {$core_reset & (($ctrl_value & ~[leaf_value $tap(wdata1_n)]) \
    | (~$ctrl_value & $release_disable)) & $mask}]
set check_nets {}
foreach source {0 1 2} {
    set ::net_override($tap(op_last$source)) [expr {[register_value u_intake.op_last\[$source\]] & ~$release_disable & $mask}]
}
foreach source {0 1 2} {
    foreach iterm $last_loads($source) {
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "eco: load [[$iterm getInst] getName] of op_last\[$source\] has no output net"
        }
        set name [[$output getNet] getName]
        set expected($name) [net_value $name]
        lappend check_nets $name
    }
}
forget_values
foreach bit {0 1} {
    set expected($read_d($bit)) [read_next $bit $new_identity 1]
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# A spare is free while its inputs stay on its group's tie net and its
# outputs are open
foreach inst [$block getInsts] {
    if {![regexp "^$spare(prefix)(\\d+)_(\\w+)\$" [$inst getName] -> group kind] || $kind eq "tie"} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
            || [$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "$spare(prefix)${group}_low")} {
            set free 0
        }
    }
    lappend group_insts($group) $inst
    if {$free} {
        lappend free_spares($group) [regsub {\d+$} $kind ""] $inst
    }
}
foreach group [array names group_insts] {
    set xs {}
    set ys {}
    foreach inst $group_insts($group) {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set group_centre($group) [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                   [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc driver_inst {name} {
    [output_iterm [$::block findNet $name]] getInst
}

# Takes a free spare of each kind, or of the first free alternative that
# an entry lists, from the group nearest the point that holds them all.
# Returns {kind inst ...}.
proc take_group {label kinds point} {
    set best {}
    foreach group [lsort -integer [array names ::free_spares]] {
        set taken {}
        set left $::free_spares($group)
        foreach choices $kinds {
            set index -1
            foreach kind $choices {
                set index [lsearch -exact $left $kind]
                if {$index >= 0} {
                    break
                }
            }
            if {$index < 0} {
                set taken {}
                break
            }
            lappend taken $kind [lindex $left [expr {$index + 1}]]
            set left [lreplace $left $index [expr {$index + 1}]]
        }
        if {$taken eq {}} {
            continue
        }
        set range [distance $::group_centre($group) $point]
        if {$best eq {} || $range < [lindex $best 0]} {
            set best [list $range $group $taken $left]
        }
    }
    if {$best eq {}} {
        error "eco: no spare group holds $kinds for $label"
    }
    lassign $best range group taken left
    set ::free_spares($group) $left
    puts [format "spares for %-16s group %-3s %6.1f um from (%s)" $label $group [expr {$range / $::dbu}] [um $point]]
    foreach {kind inst} $taken {
        lappend ::used_spares [list $inst $group $label]
    }
    return $taken
}

set used_spares {}

# The new register and its input logic, by the cells whose nets it reads
array set register_cells [take_group register {tielo or aoi and flop inv} [mean_point [concat \
    [lmap name [list $tap(core_rst_n) $tap(wdata1_n) $tap(ctrl_write) $tap(ctrl_hold) $tap(clock_leaf)] {driver_inst $name}]]]]

# Read terms, by the decode gates and the two gates whose pins move
array set read_cells [take_group read_data {oai or tiehi} [mean_point [concat \
    [lmap name [list $tap(not_ctrl_write) $tap(not_id_write) $tap(read1_value)] {driver_inst $name}] \
    [list $read1_gate [$bit0_pin getInst]]]]]

# One clearing gate a source, by its flip-flop and loads. An AOI22 with its
# inputs in pairs serves where the group's NOR2 is taken.
foreach source {0 1 2} {
    set point [mean_point [concat [list [register u_intake.op_last\[$source\]]] \
        [lmap iterm $last_loads($source) {$iterm getInst}]]]
    set last_gate($source) [lindex [take_group last_use_$source {{nor aoi}} $point] 1]
}

# Repeater halfway between the register port and the clearing gates
lassign [centre $register_cells(inv)] near_x near_y
lassign [mean_point [lmap source {0 1 2} {set last_gate($source)}]] far_x far_y
array set repeater_cells [take_group repeater buf [list [expr {($near_x + $far_x) / 2}] [expr {($near_y + $far_y) / 2}]]]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Cells stay exactly as placed, fillers included, and are compared at the end
set placement {}
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

set changed_nets {}
set created_nets {}
set moved_pins   {}

proc changed {net} {
    if {[$net getName] ni $::changed_nets} {
        lappend ::changed_nets [$net getName]
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::created_nets $name
    changed $net
    return $net
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# A spare leaves do-not-touch and its tie net, every input or the pins
# given. The tie net keeps the mark, which is lifted while pins come off.
proc free_spare {inst {pins {}}} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
            || $pins ne {} && [[$iterm getMTerm] getName] ni $pins} {
            continue
        }
        set low [$iterm getNet]
        changed $low
        $low setDoNotTouch 0
        $iterm disconnect
        $low setDoNotTouch 1
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        changed [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    changed $net
}

proc move_pin {iterm net} {
    set from [$iterm getNet]
    lappend ::moved_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$from getName] [$net getName]]
    changed $from
    $iterm disconnect
    $iterm connect $net
    changed $net
}

# The flip-flop's SE and SI stay on its group's tie net, so it joins no
# scan chain
foreach entry $used_spares {
    set inst [lindex $entry 0]
    if {[regexp {_flop\d$} [$inst getName]]} {
        free_spare $inst {CLK D}
    } else {
        free_spare $inst
    }
}

# New register
set reset_net [new_net release_disable_reset]
connect $register_cells(tielo) L $reset_net

set pass_net [new_net release_disable_pass]
connect $register_cells(or) A [net_named $tap(core_rst_n)]
connect $register_cells(or) B $reset_net
connect $register_cells(or) Y $pass_net

set next_net [new_net release_disable_next]
set state_n  [new_net release_disable_n]
connect $register_cells(aoi) A1 [net_named $tap(wdata1_n)]
connect $register_cells(aoi) A2 [net_named $tap(ctrl_write)]
connect $register_cells(aoi) B1 $state_n
connect $register_cells(aoi) B2 [net_named $tap(ctrl_hold)]
connect $register_cells(aoi) Y $next_net

set d_net [new_net release_disable_d]
connect $register_cells(and) A $next_net
connect $register_cells(and) B $pass_net
connect $register_cells(and) Y $d_net

connect $register_cells(flop) D $d_net
connect $register_cells(flop) CLK [net_named $tap(clock_leaf)]
connect $register_cells(flop) QN $state_n

set state [new_net release_disable]
connect $register_cells(inv) A $state_n
connect $register_cells(inv) Y $state

# Intake
set west [new_net release_disable_west]
connect $repeater_cells(buf) A $state
connect $repeater_cells(buf) Y $west

foreach source {0 1 2} {
    set gate $last_gate($source)
    set last_net [new_net last_use_$source]
    if {[regexp {_nor$} [$gate getName]]} {
        connect $gate A [net_named $tap(op_last_n$source)]
        connect $gate B $west
    } else {
        foreach pin {A1 A2} {
            connect $gate $pin [net_named $tap(op_last_n$source)]
        }
        foreach pin {B1 B2} {
            connect $gate $pin $west
        }
    }
    connect $gate Y $last_net
    foreach iterm $last_loads($source) {
        move_pin $iterm $last_net
    }
}

# Read data
set added_net [new_net read1_added]
connect $read_cells(oai) A1 [net_named $tap(not_ctrl_write)]
connect $read_cells(oai) A2 $state_n
connect $read_cells(oai) B1 [net_named $tap(not_id_write)]
connect $read_cells(oai) B2 [net_named $tap(not_id_write)]
connect $read_cells(oai) Y $added_net

set read1_net [new_net read1_new]
connect $read_cells(or) A [net_named $tap(read1_value)]
connect $read_cells(or) B $added_net
connect $read_cells(or) Y $read1_net
move_pin $read1_pin $read1_net

set high_net [new_net id_bit0_high]
connect $read_cells(tiehi) H $high_net
move_pin $bit0_pin $high_net

# ----------------------------------------------------------------------------
# Check of the changed logic
# ----------------------------------------------------------------------------

forget_values
set faults {}
foreach name [concat release_disable_d $check_nets $read_d(0) $read_d(1)] {
    if {[net_value $name] != $expected($name)} {
        lappend faults $name
    }
}
if {$faults ne {}} {
    error "eco: the changed logic differs from the RTL at [join $faults {, }]"
}
puts "changed logic: [expr {[llength $check_nets] + 3}] nets match over $vectors vectors"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach name $changed_nets {
    set wire [[net_named $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

tee -variable ::global_log -quiet [list global_route -end_incremental -verbose \
    -congestion_report_file $build/9_eco.congestion.rpt]
puts $::global_log

# The router's result depends on the thread count, so it is fixed to make a
# rerun draw the same wires. The cure of antennas can add a repeater, and
# a metal change adds no cell. The kit's LEF has no antenna rules.
set_thread_count 4
lassign [split $common(signal_layers) -] bottom top
detailed_route -output_drc $build/9_eco.drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(end_iteration) -skip_antennas -verbose 1

drt::check_drc -output_file $build/9_eco.check.rpt
set violations [drc_markers $build/9_eco.check.rpt]
set antennas   [check_antennas -report_file $build/9_eco.antenna.rpt]

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------

set moved_cells {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $placement [$inst getName]]} {
        lappend moved_cells "[$inst getName] added"
    } elseif {[dict get $placement [$inst getName]] ne $now} {
        lappend moved_cells "[$inst getName] changed"
    }
}
if {[llength [$block getInsts]] != [dict size $placement]} {
    lappend moved_cells "[expr {[dict size $placement] - [llength [$block getInsts]]}] cells removed"
}
if {$moved_cells ne {}} {
    error "eco: cells changed: [lrange $moved_cells 0 9]"
}

# Written ahead of extraction, which drops the router's patches
write_stage 9_eco
write_verilog $build/9_eco.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

annotate_routed 9_eco
check_constraints_tree

report_stage 9_eco
report_wire_length -summary > $build/9_eco.wire.rpt
write_figures 9_eco [list drc_violations $violations antenna_violations $antennas]

# Worst slack through each new net, with the setup endpoint at SS
set path_slacks {}
foreach name $created_nets {
    set row [list $name]
    set endpoint -
    foreach corner {SS FF} {
        foreach delay {max min} {
            set worst -
            foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner] {
                set slack [get_property $path slack]
                if {$worst eq "-" || $slack < $worst} {
                    set worst $slack
                    if {$corner eq "SS" && $delay eq "max"} {
                        set endpoint [get_full_name [get_property $path endpoint]]
                    }
                }
            }
            lappend row [expr {$worst eq "-" ? "-" : [format %.1f $worst]}]
        }
    }
    lappend path_slacks [concat $row [list $endpoint]]
}
set failing {}
foreach row $path_slacks {
    foreach slack [lrange $row 1 4] {
        if {$slack ne "-" && $slack < 0} {
            lappend failing [lindex $row 0]
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------

proc read_figures {path} {
    set figures {}
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $stream
    return $figures
}

set before [read_figures $build/8_final.figures]
set after  [read_figures $build/9_eco.figures]

set report [open $build/9_eco.changes.rpt w]
puts $report "Spare cells used"
foreach entry $used_spares {
    lassign $entry inst group label
    puts $report [format "  %-20s %-22s group %-3s %s" [$inst getName] [[$inst getMaster] getName] $group $label]
}
puts $report "\nNets created"
foreach name $created_nets {
    puts $report "  $name"
}
puts $report "\nPins moved"
foreach move $moved_pins {
    puts $report [format "  %-28s %-16s -> %s" {*}$move]
}
puts $report "\nNets rerouted ([llength $changed_nets])"
foreach name [lsort $changed_nets] {
    puts $report "  $name"
}
puts $report "\nTaps"
foreach label [lsort [array names tap]] {
    puts $report [format "  %-16s %s" $label $tap($label)]
}
puts $report "\nWorst slack through the new nets (ps)"
puts $report [format "  %-22s %8s %8s %8s %8s  %s" net setup_SS hold_SS setup_FF hold_FF "setup endpoint at SS"]
foreach row $path_slacks {
    puts $report [format "  %-22s %8s %8s %8s %8s  %s" {*}$row]
}
if {$failing eq {}} {
    puts $report "  every path through the new nets meets setup and hold"
} else {
    puts $report "  failing through: [join $failing {, }]"
}
puts $report "\nWorst slack (ps)      8_final    9_eco"
foreach name {setup_wns_SS_ps setup_tns_SS_ps hold_wns_SS_ps hold_tns_SS_ps
              setup_wns_FF_ps setup_tns_FF_ps hold_wns_FF_ps hold_tns_FF_ps} {
    puts $report [format "  %-18s %9s %8s" $name [dict get $before $name] [dict get $after $name]]
}
puts $report [format "  %-18s %9s %8s" drc_violations [dict get $before drc_violations] $violations]
puts $report [format "  %-18s %9s %8s" cells [dict get $before cells] [dict get $after cells]]
close $report

# Spare cells alone may mend a changed path, so a timing miss is reported
# and left to the next metal change.
if {$failing ne {}} {
    puts "eco: paths through [join $failing {, }] fail timing, see $build/9_eco.changes.rpt"
}
if {$violations > 0} {
    error "eco: $violations rule violations, see $build/9_eco.check.rpt"
}
