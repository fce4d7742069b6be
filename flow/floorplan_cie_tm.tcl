# Tree manager macro

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] != 1} {
    error "expected one $sram_master, found [llength $srams]"
}
place_macro -macro_name [lindex $srams 0] -location $sram_origin -orientation $sram_orient
[$block findInst [lindex $srams 0]] setPlacementStatus FIRM
puts "Macro: [lindex $srams 0] at $sram_origin $sram_orient"
