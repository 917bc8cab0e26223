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
