source flow/open_stage.tcl
source flow/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDefUnits]
set core [$block getCoreArea]
set regions [floorplan_regions $block $::env(MACRO_HALO)]
lassign [dict get $regions channel_west] - channel_y1 - channel_y2
set spine_y [expr {($channel_y1 + $channel_y2) / 2}]
set spine_master [$db findMaster $::env(CTS_SPINE_CELL)]
set macro_master [$db findMaster $::env(CTS_MACRO_CELL)]
set step [expr {$::env(CTS_SPINE_STEP) * $unit}]
set spine_cells {}

proc buffer_at {master name x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    [$inst findITerm X] connect $output
    $output setSigType CLOCK
    lappend ::spine_cells $inst
    return $output
}

# a straight run of buffers from x1 to x2, none further apart than a step;
# both halves of a branch get the same run, so the taps stay balanced
proc spine_run {name x1 x2 y input} {
    set pieces [expr {max(1, int(ceil(abs($x2 - $x1) / $::step)))}]
    set net $input
    for {set piece 1} {$piece <= $pieces} {incr piece} {
        set x [expr {$x1 + ($x2 - $x1) * double($piece) / $pieces}]
        set net [buffer_at $::spine_master "${name}_$piece" $x $y $net]
    }
    return $net
}

# loads of the clock port, taken off before the spine goes in
set clock_port [$block findBTerm $::env(CTS_CLOCK)]
set clock_net [$clock_port getNet]
set loads [lmap iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
foreach iterm $loads {
    $iterm disconnect
}

# root at the port, a feed along the channel to the middle of the core
lassign [$clock_port getFirstPinLocation] found port_x port_y
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set root [buffer_at $spine_master spine_root [expr {[$core xMin] + [$spine_master getWidth]}] $port_y $clock_net]
set net [spine_run spine_feed [expr {[$core xMin] + [$spine_master getWidth]}] $middle $spine_y $root]

# binary branches from the middle, each level halving the reach
set levels $::env(CTS_SPINE_LEVELS)
set nodes [dict create 0 [list [list $middle $net]]]
set half [expr {[$core dx] / 2.0}]
for {set level 1} {$level <= $levels} {incr level} {
    set half [expr {$half / 2.0}]
    set children {}
    set index 0
    foreach node [dict get $nodes [expr {$level - 1}]] {
        lassign $node x input
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $half}]
            set child [spine_run "spine_${level}_$index" $x $child_x $spine_y $input]
            lappend children [list $child_x $child]
            incr index
        }
    }
    dict set nodes $level [lsort -real -index 0 $children]
}
set taps [dict get $nodes $levels]
set tap_width [expr {double([$core dx]) / [llength $taps]}]
puts "spine: [llength $spine_cells] buffers, [llength $taps] taps [format %.0f [expr {$tap_width / $unit}]] um apart"

# the macros get their own buffer at the pin edge, fed from an earlier level
# of the spine, so that their clock comes ahead of the registers around them
set macro_nodes [dict get $nodes $::env(CTS_MACRO_LEVEL)]
set macro_drivers {}
set register_loads {}
foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend register_loads $iterm
        continue
    }
    dict lappend macro_pins [$iterm getInst] $iterm
}
set halo [expr {$::env(MACRO_HALO) * $unit}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {macro pins} $macro_pins {
    set pin_x 0.0
    foreach iterm $pins {
        set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
    }
    set pin_x [expr {$pin_x / [llength $pins]}]
    set box [$macro getBBox]
    if {[$box yMin] > $spine_y} {
        set y [expr {[$box yMin] - $halo - 2 * $row_height}]
    } else {
        set y [expr {[$box yMax] + $halo + $row_height}]
    }
    set nearest [lindex [lsort -real -index 0 [lmap node $macro_nodes {
        list [expr {abs([lindex $node 0] - $pin_x)}] [lindex $node 1]
    }]] 0 1]
    set name "clock_macro_[llength $macro_drivers]"
    set net [buffer_at $macro_master $name $pin_x $y $nearest]
    foreach iterm $pins {
        $iterm connect $net
    }
    lappend macro_drivers $name
}
puts "spine: [llength $macro_drivers] macro buffers on level $::env(CTS_MACRO_LEVEL)"

# registers and clock gates join the tap over them
set tap_nets [lmap tap $taps {lindex $tap 1}]
foreach iterm $register_loads {
    set x [[$iterm getBBox] xCenter]
    set index [expr {int(($x - [$core xMin]) / $tap_width)}]
    set index [expr {min(max($index, 0), [llength $taps] - 1)}]
    $iterm connect [lindex $tap_nets $index]
}

# every clock gate on either clock, by depth: a gate whose clock comes from
# another gate lies one level below it
proc gate_depth {inst} {
    set depth 1
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && $depth < 16} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $::env(CLOCK_GATE_CELL)} break
        incr depth
        set net [[$driver findITerm CLK] getNet]
    }
    return $depth
}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        lappend gates [list $inst [gate_depth $inst]]
    }
}
set gates [lsort -integer -decreasing -index 1 $gates]
set gated_nets [lmap entry $gates {[[lindex $entry 0] findITerm GCLK] getNet}]
puts "spine: [llength $register_loads] registers and clock gates on the taps, [llength $gated_nets] gated clocks,\
    [llength [lsearch -all -index 1 -integer -not $gates 1]] of them behind another gate"

# each gate stands at the centre of the pins it clocks, deepest first, so
# that a gate above it sees it there
proc sink_centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
}
proc gate_distance {inst} {
    set centre [sink_centre $inst]
    if {$centre eq ""} {
        return 0.0
    }
    set box [$inst getBBox]
    return [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - [lindex $centre 0], ([$box yMin] + [$box yMax]) / 2.0 - [lindex $centre 1]) / $::unit}]
}
set reach [expr {$::env(CTS_GATE_REACH) * $unit}]
set gate_report [open $::env(REPORTS)/clock_gates.txt w]
set moved 0
foreach entry $gates {
    lassign $entry inst depth
    set before [gate_distance $inst]
    dict set gate_before $inst $before
    if {$before * $unit > $reach} {
        lassign [sink_centre $inst] x y
        $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
        incr moved
    }
}

# the spine and the moved gates are legalized and kept, then the tree is built
# behind the gates, deepest first, and then below the taps and on the bus clock
detailed_placement
foreach entry $gates {
    lassign $entry inst depth
    set net [[$inst findITerm GCLK] getNet]
    set line [format "gate %s depth %d, %d sinks, centre of the sinks %.1f um away as placed, %.1f um before the tree" \
        [$inst getName] $depth [expr {[llength [$net getITerms]] - 1}] [dict get $gate_before $inst] [gate_distance $inst]]
    puts "spine: $line"
    puts $gate_report $line
}
close $gate_report
puts "spine: $moved of [llength $gates] gates moved to their sinks"
foreach inst $spine_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach depth [lsort -integer -decreasing -unique [lmap entry $gates {lindex $entry 1}]] {
    set nets [lmap entry $gates {
        if {[lindex $entry 1] != $depth} continue
        [[[lindex $entry 0] findITerm GCLK] getNet] getName
    }]
    clock_tree_synthesis -clk_nets $nets \
        -sink_clustering_size $::env(CTS_LEAF_SIZE) -sink_clustering_buffer $::env(CTS_LEAF_CELL) -tree_buf $::env(CTS_TREE_CELL) \
        -buf_list $::env(CTS_BUFFERS) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
}

set tree_nets [concat $tap_nets [list [[$block findBTerm $::env(CTS_BUS_CLOCK)] getNet]]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -sink_clustering_size $::env(CTS_LEAF_SIZE) -sink_clustering_buffer $::env(CTS_LEAF_CELL) -tree_buf $::env(CTS_TREE_CELL) \
    -buf_list $::env(CTS_BUFFERS) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
set_propagated_clock [all_clocks]

# behind the gates the tree builder ends with its largest buffer at every
# leaf, though a leaf drives no more than a cluster; the leaf cell serves it,
# and the padding below balances the taps again
set leaf_master [$db findMaster $::env(CTS_LEAF_CELL)]
set resized 0
set nets $gated_nets
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            set sinks [lmap load [$output getITerms] {
                if {[$load isOutputSignal] || [string match clkbuf* [[$load getInst] getName]]} continue
                set load
            }]
            if {[llength $sinks] == [llength [$output getITerms]] - 1 && [$inst getMaster] ne $leaf_master} {
                $inst swapMaster $leaf_master
                incr resized
            }
            lappend next $output
        }
    }
    set nets $next
}
puts "spine: $resized leaf buffers behind the gates set to $::env(CTS_LEAF_CELL)"

# the tree builder leaves a gate of few sinks without a tree; one leaf buffer
# gives it one
set mended 0
foreach net $gated_nets {
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_CELL) \
            -buffer_name clkbuf_gate_leaf -net_name clkbuf_gate_leaf_net
        incr mended
    }
}
puts "spine: $mended gated clocks without a tree given a leaf buffer"

# balance: each tap is padded up to the latest, and each macro to the lead
# it needs over its earliest address or write register, since a read register
# behind a gate would move a mean
source flow/clock_arrivals.tcl
set pad_master $::env(CTS_PAD_CELL)
set tap_registers [lmap net $tap_nets {registers_below $net}]
set macro_registers [dict create]
set macro_buffers [dict create]
dict for {macro pins} $macro_pins {
    set cell [get_cells [$macro getName]]
    dict set macro_registers $macro [macro_write_registers $cell]
}
foreach name $macro_drivers {
    set inst [$block findInst $name]
    set load [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    dict set macro_buffers [$load getInst] $inst
}
proc pad {inst count name} {
    set box [$inst getBBox]
    set location [list [expr {double([$box xMin]) / $::unit}] [expr {double([$box yMin]) / $::unit}]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::pad_master -load_pins [list "[$inst getName]/A"] -location $location \
            -buffer_name "${name}_pad" -net_name "${name}_pad_net"
    }
}
foreach inst $spine_cells {
    $inst setDoNotTouch 0
}
# a tap that feeds more than the fanout limit drives its loads through a row
# of equal buffers, so that none of them is a stage behind the others; the
# padding below then counts them
set split 0
foreach net $tap_nets {
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] <= $::env(CTS_LEAF_SIZE)} continue
    set loads [lsort -real -index 1 [lmap iterm $loads {list $iterm [[$iterm getBBox] xCenter]}]]
    set groups [expr {int(ceil([llength $loads] / double($::env(CTS_LEAF_SIZE))))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set pins [lmap entry $members {
            set iterm [lindex $entry 0]
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -buffer_cell $pad_master -load_pins $pins -buffer_name tap_split -net_name tap_split_net
        incr split
    }
}

# the mean from an ideal edge at the port: a strong driver stands in for the
# ideal edge, and the arrival at the port's load is taken off the mean
proc port_load {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spine: $port drives nothing"
}
proc port_mean {port} {
    estimate_parasitics -placement
    set load [port_load $port]
    set entry [mid_arrival [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
    return [expr {[mean_mid_arrival [registers_below [[[ord::get_db_block] findBTerm $port] getNet]]] - $entry}]
}
# the reference's mean, for the core clock less a margin: the routed and
# extracted mean of its spine came out about 0.08 ns further above its
# estimate than release 1.0's did (three layouts of the present sources)
proc reference_mean {port} {
    set channel [open $::env(CTS_REFERENCE)]
    set reference [read $channel]
    close $channel
    if {![regexp -line "^clock $port \\S+ slow: .* mean (\[0-9.\]+) ns" $reference - mean]} {
        error "spine: no mean of $port in $::env(CTS_REFERENCE)"
    }
    return [expr {$port eq $::env(CTS_CLOCK) ? $mean - $::env(CTS_MEAN_MARGIN) : $mean}]
}
if {$::env(CTS_REFERENCE) ne ""} {
    set_driving_cell -lib_cell $::env(CTS_SPINE_CELL) -pin X [get_ports [list $::env(CTS_CLOCK) $::env(CTS_BUS_CLOCK)]]
}

# the taps are padded up to the latest, but where deep trees behind gates
# make a few taps late, only so far as holds the mean of all registers at the
# reference's; the later taps then keep their lead, and repair after the tree
# covers it
proc take_out {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# a pad out again; the net of the pair that the pad brought goes, so that the
# tap and macro nets that the lists hold stay
proc remove_pad {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    if {[string match *_pad_net* [$input getName]]} {
        set gone $input
        set kept $output
    } else {
        set gone $output
        set kept $input
    }
    set moving [lmap iterm [$gone getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        set iterm
    }]
    odb::dbInst_destroy $buffer
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $kept
    }
    odb::dbNet_destroy $gone
}

proc tap_target {arrivals counts} {
    set latest [tcl::mathfunc::max {*}[lmap value $arrivals {expr {$value eq "" ? 0 : $value}}]]
    if {$::env(CTS_REFERENCE) eq ""} {
        return $latest
    }
    set total [tcl::mathfunc::max 1 [tcl::mathop::+ {*}$counts]]
    set room [expr {[reference_mean $::env(CTS_CLOCK)] - [port_mean $::env(CTS_CLOCK)]}]
    set low [tcl::mathfunc::min {*}[lmap value $arrivals {expr {$value eq "" ? $latest : $value}}]]
    set high $latest
    for {set step 0} {$step < 30} {incr step} {
        set middle [expr {($low + $high) / 2}]
        set rise 0.0
        foreach arrival $arrivals count $counts {
            if {$arrival ne "" && $arrival < $middle} {
                set rise [expr {$rise + $count * ($middle - $arrival)}]
            }
        }
        if {$rise / $total > $room} {
            set high $middle
        } else {
            set low $middle
        }
    }
    return [expr {min($latest, $low)}]
}

# the padding is tried again from a lower target while the mean of all
# registers passes the reference's, with the pads of the try taken out
set counts [lmap pins $tap_registers {llength $pins}]
set total [tcl::mathfunc::max 1 [tcl::mathop::+ {*}$counts]]
estimate_parasitics -placement
set unpadded [lmap pins $tap_registers {mean_arrival $pins}]
set target [tap_target $unpadded $counts]
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set pads 0
    for {set round 1} {$round <= $::env(CTS_PAD_ROUNDS)} {incr round} {
        estimate_parasitics -placement
        set arrivals [lmap pins $tap_registers {mean_arrival $pins}]
        set added 0
        foreach net $tap_nets arrival $arrivals {
            if {$arrival eq ""} continue
            set count [expr {int(($target - $arrival) / $::env(CTS_PAD_DELAY) + 0.5)}]
            if {$count > 0} {
                set driver [lindex [lmap iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    $iterm getInst
                }] 0]
                set box [$driver getBBox]
                set location [list [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]]
                for {set index 0} {$index < min($count, 4)} {incr index} {
                    insert_buffer -buffer_cell $pad_master -net [$net getName] -location $location \
                        -buffer_name tap_pad -net_name tap_pad_net
                }
                incr added
            }
        }
        dict for {macro registers} $macro_registers {
            set buffer [dict get $macro_buffers $macro]
            set arrival [mean_arrival [macro_clock_pins [get_cells [$macro getName]]]]
            set wanted [expr {[earliest_arrival $registers] - $::env(CTS_MACRO_LEAD)}]
            set count [expr {int(($wanted - $arrival) / $::env(CTS_PAD_DELAY) + 0.5)}]
            if {$count > 0} {
                pad $buffer [expr {min($count, 4)}] macro_clock
                incr added
            }
        }
        puts [format "spine: round %d, taps padded to %.3f ns, %d branches padded" $round $target $added]
        puts "spine: tap arrivals [lmap value $arrivals {expr {$value eq "" ? "-" : [format %.2f $value]}}]"
        incr pads $added
        if {!$added} break
    }
    if {$::env(CTS_REFERENCE) eq ""} break
    set excess [expr {[port_mean $::env(CTS_CLOCK)] - [reference_mean $::env(CTS_CLOCK)]}]
    puts [format "spine: try %d, mean %+.3f ns against the reference" $attempt $excess]
    if {$excess <= 0.0 || $attempt == 4} break
    set moved 0
    foreach arrival $unpadded count $counts {
        if {$arrival ne "" && $arrival < $target} {
            incr moved $count
        }
    }
    set target [expr {$target - $excess * $total / max(1, $moved)}]
    foreach inst [$block getInsts] {
        if {[string match tap_pad* [$inst getName]] || [string match macro_clock_pad* [$inst getName]]} {
            remove_pad $inst
        }
    }
}

puts "spine: $pads paddings, $split buffers under taps over the fanout limit"

# the insertion of each clock held to the reference's, which counts from an
# ideal edge at the port: of the root cells, the buffer that brings the mean
# nearest the reference without passing it goes between the port and its
# root, while one brings it nearer, and each is tried in place and taken out
# again. Passing it is avoided because the routed tree of release 2.0 came out
# at its estimate while release 1.0's came out 0.09 ns below it.
proc root_buffer {port cell} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lsort -real -index 1 [lmap iterm [$net getITerms] {list $iterm [[$iterm getBBox] xCenter]}]]
    set groups [expr {int(ceil([llength $loads] / double($::env(CTS_LEAF_SIZE))))}]
    set buffers {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set box [[[lindex $members 0 0] getInst] getBBox]
        set pins [lmap entry $members {
            set iterm [lindex $entry 0]
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -load_pins $pins -buffer_cell $cell \
            -location [list [expr {double([$box xMin]) / $::unit}] [expr {double([$box yMin]) / $::unit}]] \
            -buffer_name root_pad -net_name root_pad_net
    }
    foreach iterm [$net getITerms] {
        lappend buffers [$iterm getInst]
    }
    return $buffers
}
if {$::env(CTS_REFERENCE) ne ""} {
    foreach port [list $::env(CTS_CLOCK) $::env(CTS_BUS_CLOCK)] {
        set target [reference_mean $port]
        set mean [port_mean $port]
        set start $mean
        set added {}
        for {set round 1} {$round <= $::env(CTS_PAD_ROUNDS)} {incr round} {
            set best ""
            set best_miss [expr {abs($target - $mean)}]
            foreach cell $::env(CTS_ROOT_CELLS) {
                set buffers [root_buffer $port $cell]
                set trial [port_mean $port]
                set miss [expr {abs($target - $trial)}]
                foreach buffer $buffers {
                    take_out $buffer
                }
                if {$trial <= $target && $miss < $best_miss} {
                    set best $cell
                    set best_miss $miss
                }
            }
            if {$best eq ""} break
            root_buffer $port $best
            set mean [port_mean $port]
            lappend added $best
        }
        puts [format "spine: %s mean %.3f ns, then %.3f ns against %.3f ns of the reference, with root buffers %s" \
            $port $start $mean $target [expr {[llength $added] ? $added : "none"}]]
    }
}

foreach inst $spine_cells {
    $inst setDoNotTouch 1
}
detailed_placement
global_connect
check_placement -verbose

source flow/save_stage.tcl
