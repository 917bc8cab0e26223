# extraction as sign-off makes it: the kit's rules with its resistance per cut, and sign-off's
# capacitance scaling of 1.12 at the slow corner and 0.88 at the fast one (the C_UNIT of its SPEF)
proc extract_signoff {spef} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef

    set in [open $spef]
    set text [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set out [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
    }
}

proc read_extracted {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}
