# a netlist with one chain cut: a scan flop halfway along chain 4 loses its scan input

# the scan flop that a net reaches, through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set flop [next_flop [[$inst findITerm X] getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

set net [[[ord::get_db_block] findBTerm {scan_in[4]}] getNet]
for {set flops 0} {$flops < 500} {incr flops} {
    set flop [next_flop $net]
    if {$flop eq ""} {
        error "scan_cut: chain 4 ends after $flops flops"
    }
    set net [[$flop findITerm Q] getNet]
}
puts "scan_cut: [$flop getName] loses its scan input"
[$flop findITerm SCD] disconnect
