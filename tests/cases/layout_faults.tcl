# faults planted in a good database with spares and decap, one for each item of the layout check

set core [$block getCoreArea]
set tech [ord::get_db_tech]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flip-flop nearest the core's center
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest Inf
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [center $inst] x y
        if {hypot($x - $middle_x, $y - $middle_y) < $nearest} {
            set nearest [expr {hypot($x - $middle_x, $y - $middle_y)}]
            lassign [list $x $y] flop_x flop_y
        }
    }
}

# no decap within 150 um of that flip-flop, which empties at least one whole 200 um window
set reach [dbu 150.0]
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        if {abs($x - $flop_x) < $reach && abs($y - $flop_y) < $reach} {
            odb::dbInst_destroy $inst
        }
    }
}

# three of every four decap cells removed
set count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [incr count] % 4} {
        odb::dbInst_destroy $inst
    }
}

# spare groups within 250 um of the flip-flop removed, ties included; the spares and their tie nets
# are marked do not touch, which odb would refuse to destroy
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set cells_of {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        $inst setDoNotTouch 0
        dict lappend cells_of $group $inst
    }
}
dict for {group cells} $cells_of {
    lassign [center [lindex $cells 0]] x y
    if {hypot($x - $flop_x, $y - $flop_y) < [dbu 250.0]} {
        foreach inst $cells {
            odb::dbInst_destroy $inst
        }
        dict unset cells_of $group
    }
}

# one cell left in every other group
dict for {group cells} $cells_of {
    set kept 0
    foreach inst $cells {
        if {[string match *_tie* [$inst getName]]} {
            continue
        }
        if {$kept} {
            odb::dbInst_destroy $inst
        }
        set kept 1
    }
}

# a cell, a signal wire, a strap and a fill shape in the process monitor keep-out
set inside_x [expr {[$core xMin] + [dbu 100.0]}]
set inside_y [expr {[$core yMax] - [dbu 100.0]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![string match spare_* [$inst getName]]} {
        $inst setLocation $inside_x $inside_y
        break
    }
}
set net [odb::dbNet_create $block keep_out_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $inside_x $inside_y
$encoder addPoint $inside_x [expr {$inside_y + [dbu 20.0]}]
$encoder end
set net [odb::dbNet_create $block signal_layer_fault]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint [expr {[$core xMin] + [dbu 1000.0]}] [expr {[$core yMin] + [dbu 1000.0]}]
$encoder addPoint [expr {[$core xMin] + [dbu 1000.0]}] [expr {[$core yMin] + [dbu 1040.0]}]
$encoder end
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer Metal3] $inside_x $inside_y [expr {$inside_x + [dbu 2.0]}] [expr {$inside_y + [dbu 40.0]}] STRIPE
odb::dbFill_create $block 0 0 [$tech findLayer Metal4] $inside_x $inside_y [expr {$inside_x + [dbu 5.0]}] [expr {$inside_y + [dbu 5.0]}]

# the die cut to the pad ring's side, away from the frozen outline
set side [dbu [expr {2 * ($bond_pad_size + $seal_ring_offset + $pad_height) + $pads_per_side * $pad_width + ($pads_per_side + 1) * $pad_gap}]]
$block setDieArea [odb::new_Rect 0 0 $side $side]
