set corner [string toupper $::env(CORNER)]

# one corner in each session
read_liberty $::env(${corner}_LIB)
read_liberty $::env(MACRO_${corner}_LIB)
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)

# the timer leaves the reset arcs out by default, and they would be written
# as 0. Arcs from tied pins still are, and those pins never switch.
set sta_preset_clear_arcs_enabled 1

# no constraints: the delays need none, and the ports are driven ideally
write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(SDF)
