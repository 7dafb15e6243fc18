# Release 1.1 on the routed release 1.0 database, in metal and vias only:
# counters restarted by a read, the events of the restarting cycle kept, and
# ID revision 2 (specification, section Event counters). The names below are
# those of the release 1.0 netlist, which the base build reproduces exactly;
# every one is checked against its expected cell and net before any edit.
source flow/open_corners.tcl

set block [ord::get_db_block]
set unit [$block getDefUnits]
set touched [dict create]
set used {}

# the global route follows every edit below; routing settings as in the flow
foreach entry $::env(LAYER_ADJUSTMENTS) {
    lassign [split $entry =] layer share
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the base"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the base"
    }
    return $net
}

proc pin_of {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin in the base"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc um {value} {
    return [expr {double($value) / $::unit}]
}

# a pin leaves its net for another; both nets are rerouted
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# the pin must sit on the expected net of the base, or the base is not release 1.0
proc expect {name pin net_name} {
    set iterm [pin_of $name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "eco: $name/$pin is not on $net_name in the base"
    }
    return $iterm
}

# the net must be driven by the expected cell of the base
proc expect_driver {net_name inst_name} {
    foreach iterm [[find_net $net_name] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $inst_name} {
            return
        }
    }
    error "eco: $net_name is not driven by $inst_name in the base"
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::touched $name 1
    return $net
}

# free spares of a cell type: output open, every input on a spare tie net
proc free_spares {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master_name || [lsearch -exact $::used $inst] >= 0} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                    set free 0
                }
            } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
                set free 0
            }
        }
        if {$free} {
            lappend found $inst
        }
    }
    return $found
}

proc claim_spare {inst near} {
    lassign [centre $inst] sx sy
    lassign [centre [find_inst $near]] x y
    lappend ::used $inst
    $inst setDoNotTouch 0
    regexp {^spare_([0-9]+)_} [$inst getName] - group
    puts [format "eco: %-14s %-16s group %2s, %6.1f um from %s" [$inst getName] [[$inst getMaster] getName] \
        $group [um [expr {hypot($sx - $x, $sy - $y)}]] $near]
    return $inst
}

# the free spare of a cell type nearest to a cell
proc take_spare {master_name near} {
    lassign [centre [find_inst $near]] x y
    set best ""
    set best_distance 1e30
    foreach inst [free_spares $master_name] {
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master_name"
    }
    return [claim_spare $best $near]
}

# inputs by pin name, output onto a new net, which is returned
proc wire_spare {inst inputs output_name} {
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        [$iterm getNet] setDoNotTouch 0
        move_pin $iterm $net
    }
    set net [new_net $output_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $inst setDoNotTouch 1
    return $net
}

# the base: each counter's clear is the write strobe (request and write) with
# the counter's address decode, and the strobe enters it at these pins, in
# inverted form (u_regs._0388_) or true form (u_regs._0389_ and its buffer net7439)
set strobe_inverted {
    u_regs._1240_ B count_stall
    u_regs._1239_ B count_stall
    u_regs._1257_ B count_frame_drop
    u_regs._1321_ A count_frames
}
set strobe_true {
    u_regs._1241_ B2 u_regs._0389_ count_stall
    u_regs._1167_ B u_regs._0389_ count_soft_drop
    u_regs._1116_ B u_regs._0389_ count_tlast
    u_regs._1149_ A u_regs._0389_ count_edge
    u_regs._1258_ B net7439 count_frame_drop
}
foreach {name pin counter} $strobe_inverted {
    expect $name $pin u_regs._0388_
}
foreach {name pin net counter} $strobe_true {
    expect $name $pin $net
}
expect_driver u_regs._0388_ u_regs._1091_
expect_driver u_regs._0389_ u_regs._1092_
expect_driver net7439 load_slew7439

# the clear, increment and next-state nets that the multiplexers take
set low_bits {
    {u_regs.count_stall\[0\]$_DFF_PP0_} u_regs._0536_ 1 {u_frame.ev_stall$_DFF_PP0_}
    {u_regs.count_soft_drop\[0\]$_DFF_PP0_} u_regs._0465_ 1 {u_frame.ev_soft_drop\[0\]$_DFF_PP0_}
    {u_regs.count_soft_drop\[1\]$_DFF_PP0_} u_regs._0465_ 1 {u_frame.ev_soft_drop\[1\]$_DFF_PP0_}
    {u_regs.count_tlast_comp\[0\]$_DFFE_PP0P_} u_regs._0413_ 0 {u_frame.ev_tlast_comp$_DFF_PP0_}
    {u_regs.count_tlast_loc\[0\]$_DFFE_PP0P_} u_regs._0413_ 0 {u_frame.ev_tlast_loc$_DFF_PP0_}
    {u_regs.count_tlast_soft\[0\]$_DFFE_PP0P_} u_regs._0413_ 0 {u_frame.ev_tlast_soft$_DFF_PP0_}
    {u_regs.count_edge\[0\]$_DFF_PP0_} u_regs._0446_ 0 {u_frame.ev_edge$_DFF_PP0_}
    {u_regs.count_frame_drop\[0\]$_DFF_PP0_} u_regs._0554_ 1 {u_frame.ev_frame_drop$_DFF_PP0_}
    {u_regs.count_frames\[0\]$_DFF_PP0_} u_regs._0618_ 1 net19912
}
foreach {net inst} {
    u_regs._0536_ u_regs._1239_ u_regs._0465_ u_regs._1168_ u_regs._0413_ u_regs._1116_
    u_regs._0446_ u_regs._1149_ u_regs._0554_ u_regs._1257_ u_regs._0618_ u_regs._1321_
    net19912 rebuffer19912
} {
    expect_driver $net $inst
}
foreach {flop driver} {
    {u_regs.count_stall\[0\]$_DFF_PP0_} u_regs._1241_
    {u_regs.count_soft_drop\[0\]$_DFF_PP0_} u_regs._1170_
    {u_regs.count_soft_drop\[1\]$_DFF_PP0_} u_regs._1171_
    {u_regs.count_tlast_comp\[0\]$_DFFE_PP0P_} u_regs._1123_
    {u_regs.count_tlast_loc\[0\]$_DFFE_PP0P_} u_regs._1132_
    {u_regs.count_tlast_soft\[0\]$_DFFE_PP0P_} u_regs._1141_
    {u_regs.count_edge\[0\]$_DFF_PP0_} u_regs._1152_
    {u_regs.count_frame_drop\[0\]$_DFF_PP0_} u_regs._1259_
    {u_regs.count_frames\[0\]$_DFF_PP0_} u_regs._1324_
} {
    expect_driver [[[pin_of $flop D] getNet] getName] $driver
}

# the ID bits: the identifier's decode on bit 0's read term, and bit 1's
# read value before its last two inverters
set id_pin [expect u_apb._0967_ C1 u_apb._0167_]
set bit1_pin [expect rebuffer16112 A net16111]
expect rebuffer16111 A u_apb._0490_
expect_driver u_apb._0166_ u_apb._0962_
expect_driver u_apb._0167_ u_apb._0963_

# the request strobe, as the write strobe's own gate takes it, inverted and
# buffered by two spares beside that gate
set request [[expect u_regs._1091_ A net6217] getNet]
set request_n [wire_spare [take_spare sg13g2_inv_4 u_regs._1091_] [list A $request] eco_request_n]
set request_local [wire_spare [take_spare sg13g2_inv_1 u_regs._1091_] [list A $request_n] eco_request]

# clear: the request strobe takes the write strobe's place
foreach {name pin counter} $strobe_inverted {
    move_pin [pin_of $name $pin] $request_n
}
foreach {name pin net counter} $strobe_true {
    move_pin [pin_of $name $pin] $request_local
}

# low bits: a restarting access loads the cycle's increment; the clear net of
# each counter selects it, in true (1) or inverted (0) form
# one mux per flop from the free spares, matched so that the farthest pair is
# as near as it can be
set flops {}
foreach {flop clear polarity increment} $low_bits {
    lappend flops $flop
}
set pairs {}
foreach inst [free_spares sg13g2_mux2_1] {
    lassign [centre $inst] sx sy
    foreach flop $flops {
        lassign [centre [find_inst $flop]] x y
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < 400 * $unit} {
            lappend pairs [list $distance $flop $inst]
        }
    }
}
set pairs [lsort -real -index 0 $pairs]

# augmenting paths over the pairs within a reach
proc augment {flop reach visited_name owner_name} {
    upvar $visited_name visited $owner_name owner
    foreach pair $::pairs {
        lassign $pair distance candidate inst
        if {$distance > $reach} break
        if {$candidate ne $flop || [info exists visited($inst)]} continue
        set visited($inst) 1
        if {![info exists owner($inst)] || [augment $owner($inst) $reach visited owner]} {
            set owner($inst) $flop
            return 1
        }
    }
    return 0
}
foreach pair $pairs {
    set reach [lindex $pair 0]
    array unset owner
    set matched 0
    foreach flop $flops {
        array unset visited
        incr matched [augment $flop $reach visited owner]
    }
    if {$matched == [llength $flops]} break
}
if {$matched < [llength $flops]} {
    error "eco: too few free mux spares"
}
set placed [dict create]
foreach {inst flop} [array get owner] {
    dict set placed $flop [claim_spare $inst $flop]
}

set bit 0
foreach {flop clear polarity increment} $low_bits {
    set d_pin [pin_of $flop D]
    set d_old [$d_pin getNet]
    set clear_net [find_net $clear]
    if {[string match *\$_* $increment]} {
        set increment_net [[pin_of $increment Q] getNet]
    } else {
        set increment_net [find_net $increment]
    }
    if {$polarity} {
        set inputs [list A0 $d_old A1 $increment_net S $clear_net]
    } else {
        set inputs [list A0 $increment_net A1 $d_old S $clear_net]
    }
    set d_new [wire_spare [dict get $placed $flop] $inputs eco_count_d_$bit]
    move_pin $d_pin $d_new
    incr bit
}

# ID bit 0 off: the identifier's decode leaves the bit's read term, tied low
# by the nearest spare tie that the edits above freed
lassign [centre [find_inst u_apb._0967_]] x y
set tie ""
set tie_distance 1e30
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_tie_[0-9]+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        if {[llength [$net getITerms]] - 1 >= $::env(SPARE_TIE_FANOUT)} continue
        lassign [centre $inst] tx ty
        set distance [expr {hypot($tx - $x, $ty - $y)}]
        if {$distance < $tie_distance} {
            set tie $net
            set tie_distance $distance
        }
    }
}
if {$tie eq ""} {
    error "eco: no spare tie with room"
}
$tie setDoNotTouch 0
move_pin $id_pin $tie
$tie setDoNotTouch 1
puts [format "eco: %-14s ties u_apb._0967_/C1, %6.1f um away" [$tie getName] [um $tie_distance]]

# ID bit 1 on: the read data bit ORed with the identifier's decode, where the
# bit's inverted value (u_apb._0490_) reaches its last inverter; the inverter
# before it (rebuffer16111) is left without a load
set decode_n [find_net u_apb._0166_]
set bit1 [wire_spare [take_spare sg13g2_nand2_1 rebuffer16112] [list A [find_net u_apb._0490_] B $decode_n] eco_read_data_1]
move_pin $bit1_pin $bit1

# tie nets keep dont_touch; a net left without a driver or load is an error,
# but for the one that the ID bit 1 edit leaves
set orphans {net16111}
# the kit's Liberty default_max_fanout
set fanout_limit 8
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[string match spare_*_low_* $name]} {
        $net setDoNotTouch 1
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    set open [expr {[llength [$net getITerms]] < 2 && ![string match spare_*_low_* $name]}]
    if {[llength [$net getITerms]] - 1 > $fanout_limit} {
        error "eco: net $name has [expr {[llength [$net getITerms]] - 1}] loads, over $fanout_limit"
    }
    if {$drivers != 1 || $open && [lsearch -exact $orphans $name] < 0} {
        error "eco: net $name has $drivers drivers and [llength [$net getITerms]] pins"
    }
}
puts "eco: [llength $used] spare gates used, [dict size $touched] nets to route"

# only the touched nets lose their wires; every other net is held by
# dont_touch through the route, and its mark is restored after it
set held {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
foreach name [dict keys $touched] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
foreach net $held {
    $net setDoNotTouch 0
}
puts "eco: [llength $held] nets held"
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net getWire] eq "NULL" && [lsearch -exact $orphans $name] < 0 && [llength [$net getITerms]] > 1} {
        error "eco: net $name has no wire after the route"
    }
}
check_antennas -report_file $::env(REPORTS)/eco_antennas.txt

set report [open $::env(REPORTS)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $report $name
}
close $report

source flow/save_stage.tcl
