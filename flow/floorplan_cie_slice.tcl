# Port slice macros

# Find the flow-table SRAMs, lane 0 first
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    error "expected four $sram_master, found [llength $srams]"
}

# Stack each lane's two ways in one column, the lane 0 column at the east edge
set sram_height [expr {[[[$block findInst [lindex $srams 0]] getMaster] getHeight] / double($dbu)}]
foreach name $srams index {0 1 2 3} {
    set x [lindex $sram_columns [expr {$index / 2}]]
    set y [expr {$sram_bottom + ($index % 2) * $sram_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $sram_orient
    [$block findInst $name] setPlacementStatus FIRM
    puts "Macro: $name at $x $y $sram_orient"
}
