# Well taps

source [file dirname [info script]]/open.tcl

read_db $out/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The kit allows 30 um from any cell to a tap. Taps stand at both ends of every row and at most
# tap_pitch apart in between, so no point of a row is more than half that from one.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_pitch 20.0
set dbu [$block getDefUnits]
set tap_width [$tap_master getWidth]

set count 0
set short_rows 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set sites [$row getSiteCount]
    set origin [lindex [$row getOrigin] 0]
    set y [lindex [$row getOrigin] 1]
    set row_width [expr {$sites * $site_width}]
    set tap_sites [expr {$tap_width / $site_width}]

    # Pick site indices for the taps in this row
    set last [expr {$sites - $tap_sites}]
    set steps [expr {max(1, int(ceil(double($row_width) / ($tap_pitch * $dbu))))}]
    set indices {}
    for {set step 0} {$step <= $steps} {incr step} {
        set index [expr {int(round(double($last) * $step / $steps))}]
        if {$index ni $indices} {
            lappend indices $index
        }
    }
    if {$row_width < $tap_pitch * $dbu} {
        incr short_rows
    }

    foreach index $indices {
        set name "TAP_[$row getName]_$index"
        set inst [odb::dbInst_create $block $tap_master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$origin + $index * $site_width}] $y
        $inst setPlacementStatus LOCKED
        incr count
    }
}
puts "Taps: $count in [llength [$block getRows]] rows, $short_rows rows shorter than $tap_pitch um"

save_stage taps
