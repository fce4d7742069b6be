# Power grid

source [file dirname [info script]]/open.tcl

read_db $out/taps.odb
set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under the straps of the level
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

if {![llength $partitions]} {
    # Partition: M5 and M6 straps, the M6 straps are the supply pins. They end at the core's edge,
    # inside the outline: drawn out to the outline, the top's M6-to-M7 cuts at their ends stood
    # beside the partitions' edge pins, and the top's wires to those pins shorted to them (pass-4:
    # 12 shorts at the tree manager's and slice 3's east edges).
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset [expr {$strap_pitch / 4}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
        -offset [expr {$strap_pitch / 4}]
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
} else {
    # Top: M5 and M6 straps in its own regions, M7 straps over everything
    if {![info exists m6_strap_offset]} {
        set m6_strap_offset [expr {$strap_pitch / 4}]
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset [expr {$strap_pitch / 4}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
        -offset $m6_strap_offset
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $top_strap_pitch \
        -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Space the M6 to M7 cuts by the deck's V6 rule, which pdngen's default arrays break
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

    # Partitions: their M6 supply pins under the M7 straps. The straps stop short of the placement
    # halo, so that the first rail outside it still gets its cuts to M5 (pass-2: the rail 0.08 um
    # outside the halo had none over 60 um and dropped 24 mV).
    define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE \
        -halo [lrepeat 4 $partition_grid_halo]
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m7_cut_pitch
}

# SRAMs: their M4 supply stripes under the M5 straps
set srams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $macro_names && $name ni $srams} {
        lappend srams $name
    }
}
if {[llength $srams]} {
    define_pdn_grid -name srams -macro -cells $srams -voltage_domains CORE \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid srams -layers {M4 M5}
}

pdngen

# Check that every supply reaches the pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/reports/grid_$net.rpt
}

save_stage pdn
