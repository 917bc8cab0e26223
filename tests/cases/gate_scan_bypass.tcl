# chain 1 skips its 100th flip-flop: the 101st takes its scan data from the net that feeds the
# 100th, so the chain still shifts but is one flop short

# the scan data pin fed by a net, directly or through buffers
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
            set load [scan_load [[[$iterm getInst] findITerm X] getNet]]
            if {$load ne "NULL"} {
                return $load
            }
        }
    }
    return NULL
}

set net [[[$block findInst pad_TILE_DATA_1] findITerm p2c] getNet]
for {set position 1} {$position <= 100} {incr position} {
    set skipped [scan_load $net]
    set net [[[$skipped getInst] findITerm Q] getNet]
}
set next [scan_load $net]
set feed [$skipped getNet]
$next disconnect
$next connect $feed
puts "fault: [[$next getInst] getName] takes the scan data of [[$skipped getInst] getName]"
