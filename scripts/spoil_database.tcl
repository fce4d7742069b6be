# Spoiled database copies for the checks' self-tests

source [file dirname [info script]]/../flow/kit.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

switch $::env(KIND) {
    channels {
        # Move the tree manager 6 um east, which widens its channel to slice 0
        set inst [$block findInst u_tm]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 6 * $dbu}] $y
        puts "spoil: u_tm moved 6 um east"
    }
    utilization {
        # Add one flow-table SRAM, about 700 um2, to the cells
        read_lef $kit/lef/fakeram_256x64.lef
        set master [[ord::get_db] findMaster fakeram_256x64]
        odb::dbInst_create $block $master spoil_sram
        puts "spoil: added spoil_sram ([$master getName])"
    }
    default {
        puts "spoil: unknown kind $::env(KIND)"
        exit 1
    }
}

write_db $::env(OUT_DB)
puts "spoil: wrote $::env(OUT_DB)"
