source flow/open_stage.tcl
source flow/spare_flops.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_1]

# the clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::env(CLOCK_GATE_CELL)} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock of [[$iterm getInst] getName] passes $master [$inst getName]"
        }
    }
    error "scan_stitch: no clock port found for [[$iterm getInst] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_first_stage {inst} {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::env(SYNC_FIRST_STAGES) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# out along the lower half of a band and back along the upper half, so that
# a chain starts and ends at the west edge
proc serpentine {flops} {
    set placed [lmap inst $flops {list $inst {*}[centre $inst]}]
    set placed [lsort -integer -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set out [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    set order [lmap entry [concat $out $back] {lindex $entry 0}]
    # no chain ends on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [is_first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set end [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $end
    }
    return $order
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# a tie cell whose net has no load left goes
proc remove_idle_ties {net} {
    if {$net eq "NULL"} return
    set ties {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            lappend ties $inst
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]]} return
    foreach inst $ties {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return [$bterm getNet]
}

# scan flops by clock
set core {}
set bus {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_CELL)} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $::env(SCAN_CORE_CLOCK)} {
        lappend core $inst
    } elseif {$root eq $::env(SCAN_BUS_CLOCK)} {
        lappend bus $inst
    } else {
        error "scan_stitch: [$inst getName] is clocked from $root"
    }
}

# core chains in bands of equal count, lowest first
set chains {}
set bands $::env(SCAN_CORE_CHAINS)
set sorted [lmap entry [lsort -integer -index 1 [lmap inst $core {list $inst [lindex [centre $inst] 1]}]] {lindex $entry 0}]
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $sorted] / $bands}]
    set last [expr {($band + 1) * [llength $sorted] / $bands - 1}]
    lappend chains [serpentine [lrange $sorted $first $last]]
}

# the lowest scan_in pin takes the lowest band
set core_ports {}
for {set index 0} {$index < $bands} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    lassign [$bterm getFirstPinLocation] found x y
    lappend core_ports [list $index $y]
}
set core_ports [lmap entry [lsort -integer -index 1 $core_ports] {lindex $entry 0}]
set assignment {}
foreach index $core_ports chain $chains {
    lappend assignment $index $chain
}
lappend assignment $bands [serpentine $bus]

# stitch: scan_in, Q to SCD along the chain, a buffer to scan_out
set report [open $::env(REPORTS)/scan_chains.txt w]
foreach {index chain} $assignment {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [output_net $inst Q]
    }
    set out_net [port_net "scan_out\[$index\]"]
    if {[llength [$out_net getBTerms]] != 1} {
        error "scan_stitch: scan_out\[$index\] shares its net with other ports"
    }
    set buffer ""
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master] && $buffer eq ""} {
            set input [$driver findITerm A]
            set tied [$input getNet]
            $input disconnect
            $input connect $previous
            remove_idle_ties $tied
            set buffer $driver
        } elseif {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $driver
        } else {
            error "scan_stitch: scan_out\[$index\] is driven by $master [$driver getName]"
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
    }
    lassign [centre [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock [expr {$index < $bands ? $::env(SCAN_CORE_CLOCK) : $::env(SCAN_BUS_CLOCK)}]
    set line "chain $index $clock [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    puts "scan_stitch: $line"
    puts $report $line
}
close $report
global_connect

source flow/save_stage.tcl
