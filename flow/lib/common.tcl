proc load_libraries {corner} {
    global tech_lef lefs liberty
    set ::rc_corners [list $corner]
    read_lef $tech_lef
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $liberty($corner) {
        read_liberty $lib
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Setup repair can string rebuffer cells in series, each driving the next alone, along a path that it
# then fails on (25 of them, 3.0 ns, on station K's engine after placement of route-10). Every such
# chain is removed, and the caller repairs what it was meant to fix by sizing. An empty list would make
# remove_buffers strip every buffer, so it is called only with names.
proc remove_buffer_chains {} {
    set chained [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
                dict set chained [$inst getName] 1
                dict set chained [[[lindex $loads 0] getInst] getName] 1
            }
        }
    }
    set names [dict keys $chained]
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "buffer chains: [llength $names] rebuffer cells removed"
}
