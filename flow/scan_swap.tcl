# Scan flop swap

source [file dirname [info script]]/open.tcl

read_db $out/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the synchronizers out of scan
set sync_flops {}
if {[file exists $::env(SYNC_FLOPS)]} {
    foreach line [split [string trim [exec cat $::env(SYNC_FLOPS)]] "\n"] {
        if {$line ne ""} {
            lappend sync_flops [string map {\\ {}} $line]
        }
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same drive and flavor. OpenROAD's scan_replace
# crashes on ASAP7, so each flop is rebuilt under its own name with its nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[regexp {^DFF} $master]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }
    set name [$inst getName]
    if {[string map {\\ {}} $name] in $sync_flops} {
        lappend kept "$name $master synchronizer"
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set report [open $out/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
puts "Scan: $swapped flops swapped, [llength $kept] kept"

save_stage scan
