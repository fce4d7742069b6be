# Deliberately bad floorplan for the check's own test

source [file dirname [info script]]/open.tcl

read_db $::env(DB)
set block [ord::get_db_block]

# Turn one SRAM's pin edge away from the logic
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        set sram $inst
        break
    }
}

# Move a cell into that SRAM's keep-out
set box [$sram getBBox]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] - 200}] [$box yMin]
        set moved $inst
        break
    }
}

# Break a scan chain at that flop
[$moved findITerm SI] disconnect

# Move a descriptor pin to the east edge
set die [$block getDieArea]
set bterm [$block findBTerm {desc_data[0]}]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer M4]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 100}] 50000 [$die xMax] 50024
$bpin setPlacementStatus PLACED

write_db $out/spoiled.odb
puts "Wrote $out/spoiled.odb"
