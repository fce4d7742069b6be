# Placement check for CI

source [file dirname [info script]]/open.tcl

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

read_corners {ss}
read_db $::env(DB)
set block [ord::get_db_block]

# Read the constraints as written, and catch every name that matches nothing
tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $sdc_log]
if {[llength $unmatched]} {
    foreach line $unmatched {
        fail "constraint matches nothing: $line"
    }
} else {
    puts "PASS: every name in [file tail $::env(SDC)] matches an object"
}
set_parasitics
estimate_parasitics -placement

# Unconstrained endpoints and unclocked registers
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set problems [regexp -all -inline {Warning: [^\n]*} $setup_log]
if {[llength $problems] || [string trim $setup_log] ne ""} {
    fail "check_setup reports:\n$setup_log"
} else {
    puts "PASS: no unconstrained endpoint, unclocked register or loop"
}

# Macros: placed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set box2 [$other getBBox]
        if {[$box2 xMin] < [$box xMax] && [$box2 xMax] > [$box xMin] && [$box2 yMin] < [$box yMax] && [$box2 yMax] > [$box yMin]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
puts "Checked [llength $macros] macros"

# Supplies: every supply pin on its net, and each net's grid in one piece
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] supply pins unconnected, first [lindex $loose 0]"
} else {
    puts "PASS: every supply pin is connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    } else {
        puts "PASS: $net grid is connected"
    }
}

if {$failures} {
    puts "CI FLOW CHECK FAILED: $failures failures"
    exit 1
}
puts "CI FLOW CHECK PASSED"
