source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

load_libraries slow
read_db $build/5_4_clock.odb

# filler in every gap left by cells, decap and spares
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the spare groups' tie nets were named like their tie cells, which Verilog does not allow
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[regexp {^spare_[0-9]+_tie[0-9]+$} $name]} {
        $net rename ${name}_net
    }
}

# Each supply port gets a pin on the bond pad of every one of its supply pads, since every pad is
# bonded: place_io_terminals gave each supply port the bond pad of one pad only, so the abstract
# and the static drop analysis, which feeds a net over its port's pins on pads, saw one pad a rail.
set block [ord::get_db_block]
foreach name {VDD VSS IOVDD IOVSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "final: no supply port $name"
    }
    set shown {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shown [$box xMin],[$box yMin]
        }
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $bond_pad} {
            continue
        }
        set box [$inst getBBox]
        if {"[$box xMin],[$box yMin]" in $shown} {
            continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        lappend shown [$box xMin],[$box yMin]
    }
    puts "final: supply port $name has pins on [llength $shown] bond pads"
}

write_db $build/6_final.odb
write_def $build/6_final.def

# the netlist for simulation and sign-off leaves out the cells without function
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $build/6_final.v

# layout picture for the records
save_image -resolution 4.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
