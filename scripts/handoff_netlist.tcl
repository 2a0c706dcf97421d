# ============================================================================
# handoff_netlist.tcl  Hand-off netlist, parasitics and constraints read
# ============================================================================

set top    $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_CHECK_OUT)

set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Netlist on the kit's cells
# ----------------------------------------------------------------------------

# The partitions link as the modules of the same file, the physical cells
# by their LEF. A cell or module that nothing defines becomes an empty box,
# and each such name is counted.
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(HANDOFF_KIT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
tee -variable link_log -quiet [list link_design -hier $top]
puts $link_log
set empty [regexp -all -line -inline {^.*neither a module nor a library cell.*$} $link_log]

set cells [llength [get_cells -hierarchical *]]
# Each copy of a partition links as a module of its own, named after the
# partition and, from the second on, the instance
set blocks {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    set module [get_property $cell ref_name]
    foreach part $::env(HANDOFF_PARTS) {
        if {$module eq $part || [string match ${part}_* $module]} {
            dict lappend blocks $part [get_full_name $cell]
        }
    }
}
foreach part $::env(HANDOFF_PARTS) {
    if {![dict exists $blocks $part]} {
        error "netlist: no instance of $part under $top"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A net that the parasitics name and the netlist lacks, or one read twice,
# only warns, so the warnings are kept and counted
set spef_log ""
tee -variable spef_log -append -quiet [list read_spef $::env(HANDOFF_SPEF_$top)]
dict for {part paths} $blocks {
    foreach path $paths {
        tee -variable spef_log -append -quiet [list read_spef -path $path $::env(HANDOFF_SPEF_$part)]
    }
}
set warnings [regexp -all -nocase -line -inline {^.*warning.*$} $spef_log]

# A driver with no load has no wire and stays out of the count
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set record [open $out.annotation.rpt w]
puts $record $annotation
close $record
set unannotated {}
set partial {}
set list none
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated} $line]} {
        set list unannotated
    } elseif {[regexp {^Found (\d+) partially} $line]} {
        set list partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $list ne "none"} {
        set net [get_nets -of_objects [get_pins $name]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net]
        if {$list eq "partial" || [llength $loads] + [llength $ports] > 0} {
            lappend $list $name
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# A hand-off SDC names the netlist's own pins and needs no script of the
# project. Every warning while it is read counts.
set sdc_warnings {}
if {[info exists ::env(HANDOFF_SDC)]} {
    tee -variable sdc_log -quiet [list read_sdc $::env(HANDOFF_SDC)]
    puts $sdc_log
    set sdc_warnings [regexp -all -nocase -line -inline {^.*(warning|error).*$} $sdc_log]
}

set figures [open $out.figures w]
puts $figures "cells $cells"
puts $figures "empty_boxes [llength $empty]"
dict for {part paths} $blocks {
    puts $figures "instances_$part [llength $paths]"
}
puts $figures "spef_warnings [llength $warnings]"
puts $figures "unannotated_drivers [llength $unannotated]"
puts $figures "partly_annotated_drivers [llength $partial]"
if {[info exists ::env(HANDOFF_SDC)]} {
    puts $figures "sdc_warnings [llength $sdc_warnings]"
    puts $figures "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
    puts $figures "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
}
close $figures

set record [open $out.faults w]
foreach line [concat $empty $warnings $sdc_warnings [lmap name $unannotated {list unannotated $name}] \
                               [lmap name $partial {list partly annotated $name}]] {
    puts $record $line
}
close $record
