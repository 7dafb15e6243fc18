# GOLDEN_FILES, MUTANT_FILES: the RTL and its mutated copy; SEQUENCE: cycles
# that each proof may look back through the registers
proc elaborate {files name} {
    yosys read_liberty -lib $::env(SLOW_LIB)
    yosys read_liberty -lib $::env(MACRO_SLOW_LIB)
    yosys read_slang --top $::env(TOP) {*}$files
    yosys hierarchy -top $::env(TOP)
    yosys proc
    yosys flatten
    yosys memory -nomap
    yosys memory_map
    yosys opt_clean
    yosys rename $::env(TOP) $name
}

elaborate $::env(GOLDEN_FILES) gold
yosys design -stash gold
elaborate $::env(MUTANT_FILES) gate
yosys design -copy-from gold -as gold gold

# both copies keep every register of the RTL under its own name, so the
# registers pair one to one and each is proved with its next state
yosys async2sync
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_struct
yosys equiv_simple -seq $::env(SEQUENCE)
yosys equiv_status -assert
