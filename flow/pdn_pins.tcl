# SUPPLY PINS
# The grid gives each met5 strap a pin shape along its whole length as well as at
# its two ends. The chip grid meets the block only at the strap ends on the west
# and east edges, so the full-length shapes are removed and the end pins kept.
set block [ord::get_db_block]
set end_limit [expr {20.0 * [$block getDbUnitsPerMicron]}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        set ends {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getDX] <= $end_limit} {
                    lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        foreach end $ends {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$end
            $bpin setPlacementStatus FIRM
        }
        utl::report "$net_name: [llength $ends] pins at the strap ends"
    }
}
