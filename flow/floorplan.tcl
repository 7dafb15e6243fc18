source flow/regions.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)

set block [ord::get_db_block]
set unit [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]

# cell area of the netlist, and what scan, repair and spares will add
set cell_area 0.0
set flop_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && [$master getName] ne $::env(CLOCK_GATE_CELL)} {
        incr flops
        set flop_area [expr {$flop_area + $area}]
    }
}
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $unit / $unit}]
set scan_growth [expr {$flops * $scan_area - $flop_area}]
set planned_area [expr {($cell_area + $scan_growth) * (1.0 + $::env(BUFFER_ALLOWANCE) + $::env(SPARE_ALLOWANCE))}]
set free_area [expr {$planned_area / $::env(CORE_UTILIZATION)}]

# macro rows: the north row holds eight macros around the port gap, the
# south row three at each end around the centre
set macro_master [[ord::get_db] findMaster $::env(MACRO)]
set macro_width [expr {double([$macro_master getWidth]) / $unit}]
set macro_height [expr {double([$macro_master getHeight]) / $unit}]
set halo $::env(MACRO_HALO)
if {[llength $macros] != 14} {
    error "floorplan: [llength $macros] macros found, 14 expected"
}
set north_bank [expr {4 * $macro_width + 3 * 2 * $halo}]
set south_end [expr {3 * $macro_width + 2 * 2 * $halo}]
set blocked [expr {2 * ($macro_height + $halo) * ($north_bank + $south_end + 2 * $halo)}]
set min_width [expr {max(2 * $north_bank + 2 * $halo + $::env(MIN_PORT_GAP), 2 * $south_end + 2 * $halo + $::env(MIN_SOUTH_CENTRE))}]
set min_height [expr {2 * $macro_height + 2 * $halo + $::env(MIN_CHANNEL)}]

# core from utilization at the aspect ratio, held to what the rows need
set core_height [expr {sqrt(($free_area + $blocked) / $::env(ASPECT_RATIO))}]
set core_width [expr {$core_height * $::env(ASPECT_RATIO)}]
if {$core_width < $min_width} {
    set core_width $min_width
    set core_height [expr {($free_area + $blocked) / $core_width}]
}
set core_height [expr {max($core_height, $min_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# the outline frozen with the RTL replaces the estimate
if {$::env(FROZEN_CORE) ne ""} {
    lassign $::env(FROZEN_CORE) core_width core_height
    puts "floorplan: outline frozen at RTL freeze, estimate set aside"
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set free_core [expr {$core_width * $core_height - $blocked}]

puts "floorplan: cell area [format %.0f $cell_area] um2, $flops flops"
puts "floorplan: scan swap adds [format %.0f $scan_growth] um2, repair [format %.0f%% [expr {100 * $::env(BUFFER_ALLOWANCE)}]] and spares [format %.0f%% [expr {100 * $::env(SPARE_ALLOWANCE)}]]"
puts "floorplan: planned cell area [format %.0f $planned_area] um2, free area at [format %.0f%% [expr {100 * $::env(CORE_UTILIZATION)}]] [format %.0f $free_area] um2"
puts "floorplan: macros with halos block [format %.0f $blocked] um2"
puts "floorplan: rows need at least [format %.1f $min_width] x [format %.1f $min_height] um"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
puts "floorplan: free core [format %.0f $free_core] um2, planned utilization [format %.1f%% [expr {100 * $planned_area / $free_core}]], netlist now [format %.1f%% [expr {100 * $cell_area / $free_core}]]"

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# macros by slot
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $unit}]
set y0 [expr {double([$core yMin]) / $unit}]
set x1 [expr {double([$core xMax]) / $unit}]
set y1 [expr {double([$core yMax]) / $unit}]
set step [expr {$macro_width + 2 * $halo}]
set north_y [expr {$y1 - $macro_height}]
set places [list \
    [list $x0 $north_y R0] \
    [list [expr {$x0 + $step}] $north_y R0] \
    [list [expr {$x0 + 2 * $step}] $north_y R0] \
    [list [expr {$x0 + 3 * $step}] $north_y R0] \
    [list [expr {$x1 - $macro_width - 3 * $step}] $north_y R0] \
    [list [expr {$x1 - $macro_width - 2 * $step}] $north_y R0] \
    [list [expr {$x1 - $macro_width - $step}] $north_y R0] \
    [list [expr {$x1 - $macro_width}] $north_y R0] \
    [list $x0 $y0 MX] \
    [list [expr {$x0 + $step}] $y0 MX] \
    [list [expr {$x1 - $macro_width - $step}] $y0 MX] \
    [list [expr {$x1 - $macro_width}] $y0 MX] \
    [list [expr {$x0 + 2 * $step}] $y0 MX] \
    [list [expr {$x1 - $macro_width - 2 * $step}] $y0 MX]]

set slot 0
foreach pattern $::env(MACRO_SLOTS) {
    set matches {}
    foreach inst $macros {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend matches [$inst getName]
        }
    }
    if {[llength $matches] != 1} {
        error "floorplan: slot $slot pattern $pattern matches [llength $matches] macros"
    }
    lassign [lindex $places $slot] x y orientation
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst [lindex $matches 0]]
    $inst setPlacementStatus FIRM
    puts "floorplan: slot $slot [lindex $matches 0] at [format %.2f $x] [format %.2f $y] $orientation"
    incr slot
}

# rows stay a halo away from every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins on their edges, inside the gaps between the macros
set regions [floorplan_regions $block $halo]
proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}
lassign [dict get $regions north_gap] gap_x1 gap_y1 gap_x2 gap_y2
lassign [dict get $regions south_centre] centre_x1 centre_y1 centre_x2 centre_y2
lassign [dict get $regions channel_west] west_x1 channel_y1 west_x2 channel_y2

# the pins frozen with the outline are taken from the floorplan DEF of the
# release that froze them, because place_pins orders pins by the netlist and
# so moves them whenever the sources change
proc frozen_pins {file} {
    set pins [dict create]
    set scale 0
    set inside 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line - scale]} continue
        if {[regexp {^PINS [0-9]+} $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {[string match "END PINS*" $line]} break
        if {[regexp {^- (\S+)} $line - name]} {
            set pin [dict create]
        } elseif {[regexp {^\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line - layer x1 y1 x2 y2]} {
            dict set pin layer $layer
            dict set pin box [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line - - x y orientation]} {
            if {$orientation ne "N" || ![dict exists $pin box]} {
                error "floorplan: pin $name in $file is not a plain shape in N"
            }
            lassign [dict get $pin box] x1 y1 x2 y2
            dict set pins [string map {\\ ""} $name] [list [dict get $pin layer] \
                [expr {($x + ($x1 + $x2) / 2.0) / $scale}] [expr {($y + ($y1 + $y2) / 2.0) / $scale}] \
                [expr {double($x2 - $x1) / $scale}] [expr {double($y2 - $y1) / $scale}]]
        }
    }
    close $channel
    if {!$scale || ![dict size $pins]} {
        error "floorplan: no pins read from $file"
    }
    return $pins
}

if {$::env(FROZEN_PINS) ne ""} {
    set pins [frozen_pins $::env(FROZEN_PINS)]
    set ports [lmap bterm [$block getBTerms] {$bterm getName}]
    foreach name $ports {
        if {![dict exists $pins $name]} {
            error "floorplan: port $name has no pin in $::env(FROZEN_PINS)"
        }
        lassign [dict get $pins $name] layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    }
    foreach name [dict keys $pins] {
        if {$name ni $ports} {
            error "floorplan: $::env(FROZEN_PINS) has a pin $name that is no port"
        }
    }
    puts "floorplan: [llength $ports] pins placed as in $::env(FROZEN_PINS)"
} else {
    set_io_pin_constraint -pin_names [port_names $block $::env(NORTH_PINS)] -region top:[um $gap_x1]-[um $gap_x2]
    set_io_pin_constraint -pin_names [port_names $block $::env(SOUTH_PINS)] -region bottom:[um $centre_x1]-[um $centre_x2]
    set_io_pin_constraint -pin_names [port_names $block $::env(WEST_PINS)] -region left:[um $channel_y1]-[um $channel_y2]
    place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)
}

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
