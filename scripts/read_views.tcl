set top $::env(TOP)
set failures 0

proc fail {text} {
    incr ::failures
    puts "check views: FAIL $text"
}

proc um {value} {
    format %.2f [expr {$value / 1000.0}]
}

# abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "read_views: the abstract has no $top"
}
set width [$master getWidth]
set height [$master getHeight]
puts "views: abstract $top [um $width] x [um $height] um, class [$master getType]"

# pins as placed, from the final DEF
set placed [dict create]
set def [open $::env(FINAL_DEF)]
set inside 0
while {[gets $def line] >= 0} {
    if {[string match "PINS *" $line]} {
        set inside 1
    } elseif {[string match "END PINS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
        set pin $name
    } elseif {$inside && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        dict lappend placed $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {$inside && [regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
        set shapes {}
        foreach shape [dict get $placed $pin] {
            lassign $shape layer x1 y1 x2 y2
            lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
        dict set placed $pin [lsort $shapes]
    }
}
close $def

proc edge_of {box} {
    lassign $box layer x1 y1 x2 y2
    if {$x1 == 0} {
        return west
    } elseif {$x2 == $::width} {
        return east
    } elseif {$y1 == 0} {
        return south
    } elseif {$y2 == $::height} {
        return north
    }
    return inside
}

# signal pins: one shape on the edge, on the layer and at the place of the DEF
set signals 0
set edges [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [lsort $shapes]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name $shapes
        continue
    }
    incr signals
    if {![dict exists $placed $name]} {
        fail "pin $name is not in the DEF"
        continue
    }
    if {$shapes ne [dict get $placed $name]} {
        fail "pin $name: abstract $shapes, DEF [dict get $placed $name]"
    }
    if {[llength $shapes] != 1} {
        fail "pin $name has [llength $shapes] shapes"
        continue
    }
    set box [lindex $shapes 0]
    set edge [edge_of $box]
    if {$edge eq "inside"} {
        fail "pin $name lies on no edge: $box"
    }
    lassign $box layer x1 y1 x2 y2
    regsub {\[[0-9]+\]$} $name {} bus
    set along [expr {$edge in {north south} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
    dict lappend edges "$edge $layer $bus" $along
}
set missing {}
foreach name [dict keys $placed] {
    if {[$master findMTerm $name] eq "NULL"} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "DEF pins missing from the abstract: $missing"
}
puts "views: abstract has $signals signal pins and [dict size $supplies] supply pins, DEF [dict size $placed] pins"

# a line for each edge, layer and bus: count and span along the edge
foreach key [lsort [dict keys $edges]] {
    set positions [lsort -integer [dict get $edges $key]]
    puts [format "views: pins %-32s %3d at %s to %s um" $key [llength $positions] \
        [um [lindex $positions 0]] [um [lindex $positions end]]]
}

# supply straps, TopMetal1 only
foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
        fail "no supply pin $net"
        continue
    }
    set straps {}
    foreach box [dict get $supplies $net] {
        lassign $box layer x1 y1 x2 y2
        if {$layer ne "TopMetal1"} {
            fail "$net has a shape on $layer"
        }
        lappend straps [format "x %.2f width %.2f y %.2f to %.2f" [expr {($x1 + $x2) / 2000.0}] \
            [um [expr {$x2 - $x1}]] [um $y1] [um $y2]]
    }
    puts "views: supply $net [llength $straps] straps: [join [lsort -dictionary $straps] {; }]"
    if {[llength $straps] != $::env(TAPS_PER_RAIL)} {
        fail "$net has [llength $straps] straps, $::env(TAPS_PER_RAIL) expected"
    }
}

# obstructions cover Metal1 to TopMetal1 and leave TopMetal2 to the chip
set covered [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
        dict set covered $layer whole
    } elseif {![dict exists $covered $layer]} {
        dict set covered $layer part
    }
}
puts "views: obstructions $covered"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $covered $layer] || [dict get $covered $layer] ne "whole"} {
        fail "$layer is not obstructed over the whole block"
    }
}
foreach layer {TopVia2 TopMetal2} {
    if {[dict exists $covered $layer]} {
        fail "the abstract uses $layer, which is the chip's"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] in {TopVia2 TopMetal2}} {
                fail "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}

# netlist, linked against the cells and the macro
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set macros [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(MACRO)]]
set names {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {VDD VSS}} {
        lappend supply_ports [$bterm getName]
    } else {
        lappend names [$bterm getName]
    }
}
puts "views: netlist [file tail $::env(NETLIST)] linked, [llength $names] signal ports,\
    supply ports {$supply_ports}, $instances instances, $macros macros"
set expected {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend expected [$mterm getName]
    }
}
if {[lsort $names] ne [lsort $expected]} {
    fail "netlist ports differ from the abstract's pins"
}
if {$macros != 14} {
    fail "netlist holds $macros macros"
}

# extracted wires and the mode's constraints on the netlist, slow corner
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set clocks [lmap clock [all_clocks] {get_name $clock}]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s with %s and %s: clocks %s, setup WNS %.3f ns, hold WNS %.3f ns" [file tail $::env(NETLIST)] \
    [file tail $::env(SPEF)] [file tail $::env(SDC)] [join $clocks {, }] $setup $hold]
if {[llength $clocks] != 2} {
    fail "[file tail $::env(SDC)] defines [llength $clocks] clocks"
}

puts "check views: $failures failures"
if {$failures} {
    exit 1
}
