set top $::env(TOP)
set work $::env(WORK)
set failures 0
file mkdir $work

proc fail {text} {
    incr ::failures
    puts "check abstract route: FAIL $text"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ABSTRACT)
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    error "route_abstract: the abstract has no $top"
}
set unit [$db getDbuPerMicron]

# chip stand-in: one chip port for each signal pin of the block, with
# buses kept whole so that the netlist links to the abstract
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set directions $bus $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set netlist [open $work/chip.v w]
puts $netlist "module chip ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
    set range ""
    if {[llength $bits]} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $netlist "  [dict get $directions $bus] $range$bus;"
}
set connections {}
foreach bus [dict keys $buses] {
    lappend connections ".$bus\($bus\)"
}
puts $netlist "  $top block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/chip.v
link_design chip

# the block 60 um inside a die of its own
set margin 60
set block_width [expr {double([$master getWidth]) / $unit}]
set block_height [expr {double([$master getHeight]) / $unit}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $::env(SITE)
make_tracks
set block [ord::get_db_block]
set instance [$block findInst block]
$instance setOrient R0
$instance setLocation [expr {round($margin * $unit)}] [expr {round($margin * $unit)}]
$instance setPlacementStatus FIRM

# each chip port on the die edge nearest its block pin, on the pin's layer
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {($margin * $unit + ([$box xMin] + [$box xMax]) / 2) / double($unit)}]
    set y [expr {($margin * $unit + ([$box yMin] + [$box yMax]) / 2) / double($unit)}]
    set gaps [dict create \
        west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
        south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
        west {set x 0}
        east {set x $die_width}
        south {set y 0}
        north {set y $die_height}
    }
    dict incr edges $edge
    set size [list [expr {double([$box getDX]) / $unit}] [expr {double([$box getDY]) / $unit}]]
    place_pin -pin_name [[$iterm getNet] getName] -layer $layer -location [list $x $y] -pin_size $size
}
puts "abstract route: pins by edge $edges"

# every net from its chip port to the block, by the router alone
set_routing_layers -signal Metal2-Metal5
if {[catch {global_route} message]} {
    fail "global route stopped: $message"
    puts "check abstract route: $failures failures"
    exit 1
}
detailed_route -output_drc $work/route_drc.rpt -verbose 0

set markers 0
if {[file exists $work/route_drc.rpt]} {
    set report [open $work/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
}
if {$markers} {
    fail "$markers routing violations, see $work/route_drc.rpt"
}

# a wire shape must overlap the block pin on its layer or by a via
set nets 0
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr nets
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "net [$net getName] has no wire"
        continue
    }
    set reached 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set layers {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set boxes {}
        if {$layer in $layers} {
            set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
                set reached 1
            }
        }
    }
    if {!$reached} {
        fail "net [$net getName] does not reach pin [$mterm getName] on $layer"
    }
}
puts "abstract route: $nets nets, $markers routing violations"
puts "check abstract route: $failures failures"
if {$failures} {
    exit 1
}
