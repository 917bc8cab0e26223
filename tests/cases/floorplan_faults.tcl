# faults planted in a good placed database, one for each group of the floorplan check

# a signal layer above Metal5
set signal_layers {Metal2 TopMetal1}

# a cell in the process monitor keep-out
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        $inst setLocation [expr {[$core xMin] + [dbu 100.0]}] [expr {[$core yMax] - [dbu 100.0]}]
        break
    }
}

# two north pads swapped
set first [$block findInst pad_TMS]
set second [$block findInst pad_TDI]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
set location [$first getLocation]
$first setLocation {*}[$second getLocation]
$second setLocation {*}$location

# a memory turned by 90 degrees
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# a scan chain cut between two chained flip-flops
set cut 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    foreach driver [[$scan_in getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] findITerm SCD] ne "NULL"} {
            $scan_in disconnect
            set cut 1
            break
        }
    }
    if {$cut} {
        break
    }
}

# a memory moved onto another
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set moved [lindex $memories end]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $memories end-1] getLocation]

# a cell cut from its supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
            }
        }
        break
    }
}

