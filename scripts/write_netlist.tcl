read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
read_db $::env(STAGE_IN)
if {[info exists ::env(DESIGN_EDIT)] && $::env(DESIGN_EDIT) ne ""} {
    source $::env(DESIGN_EDIT)
}
write_verilog $::env(NETLIST)

# a copy without the ports that the reference lacks, whole buses by name
if {[info exists ::env(REMOVED_PORTS)] && $::env(REMOVED_PORTS) ne ""} {
    set removed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        regsub {\[[0-9]+\]$} [$bterm getName] {} base
        if {$base in $::env(REMOVED_PORTS)} {
            lappend removed $bterm
        }
    }
    if {![llength $removed]} {
        error "write_netlist: no port named $::env(REMOVED_PORTS)"
    }
    foreach bterm $removed {
        odb::dbBTerm_destroy $bterm
    }
    write_verilog $::env(NETLIST_COPY)
}
