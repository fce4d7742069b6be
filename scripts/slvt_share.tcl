# SLVT share of a level's standard cells

proc stop {text} {
    puts "SLVT FAIL: $text"
    exit 1
}

if {[catch {
    source [file dirname [info script]]/../flow/kit.tcl
    set input $::env(INPUT)
    set limit $::env(LIMIT)
    if {![file exists $input]} {
        stop "missing input $input"
    }

    # Read a database, or a netlist with the kit's cells and macros
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_verilog $input
        link_design $::env(TOP)
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        stop "no design in $input"
    }
} message]} {
    stop "could not read the input: $message"
}

# Count each flavor, leaving out blocks, taps, fill and decap
set counts {L 0 R 0 SL 0}
set skipped 0
set blocks 0
set strange {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr skipped
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        lappend strange "[$inst getName] ($name)"
    }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "SLVT: $input"
puts "SLVT: $total standard cells: [dict get $counts L] LVT, [dict get $counts R] RVT, [dict get $counts SL] SLVT"
puts "SLVT: left out $blocks blocks and $skipped taps, fill and decap"
if {[llength $strange]} {
    stop "[llength $strange] cells of no known flavor, first [lindex $strange 0]"
}
if {$total == 0} {
    stop "no standard cell in $input"
}

# Judge the share against the limit
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "SLVT FAIL: %.1f%% of the cells are SLVT, over the limit of %s%%" $share $limit]
    exit 1
}
puts [format "SLVT PASS: %.1f%% of the cells are SLVT, within %s%%" $share $limit]
