source flow/open_stage.tcl

set block [ord::get_db_block]
set unit [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $unit}]

# supplies; the macro's array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, Metal4 straps over the cells, Metal5 along the length over the macros,
# and TopMetal1 straps where the chip's TopMetal2 taps land
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal4 -width $::env(CELL_STRAP_WIDTH) -pitch $::env(CELL_STRAP_PITCH) \
    -offset [expr {$::env(CELL_STRAP_PITCH) / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $::env(LENGTH_STRAP_WIDTH) -pitch $::env(LENGTH_STRAP_PITCH) \
    -offset [expr {$::env(LENGTH_STRAP_PITCH) / 4}]
set tap_pitch [expr {floor($core_width / $::env(TAPS_PER_RAIL) / 3.28) * 3.28}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TAP_STRAP_WIDTH) -pitch $tap_pitch \
    -offset [expr {$tap_pitch / 4}] -number_of_straps $::env(TAPS_PER_RAIL)
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# the macros' Metal4 supply pins join the Metal5 straps above them
define_pdn_grid -name macro -macro -cells $::env(MACRO) -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macro -layers {Metal4 Metal5}

pdngen

source flow/save_stage.tcl
