# Partition utilization against the start target

proc stop {text} {
    puts "UTILIZATION FAIL: $text"
    exit 1
}

# Return the area of cells and macros and the core area of a database, in um2
proc measure {path} {
    if {![file exists $path]} {
        stop "missing database $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        stop "could not read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        stop "$path holds no design"
    }
    set block [$chip getBlock]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} {
        stop "$path has no core area"
    }
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            set taps [expr {$taps + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    odb::dbDatabase_destroy $db
    return [list $core_area $cells $taps $macros]
}

set level $::env(LEVEL)
set target $::env(TARGET)
set tolerance $::env(TOLERANCE)
set ceiling $::env(CEILING)

# Measure the start, cells and macros over the core as synthesized and floorplanned
lassign [measure $::env(START_DB)] core_area cells taps macros
set start [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "UTILIZATION: %s start (%s): core %.1f um2, cells %.1f um2, macros %.1f um2, %.1f%%" \
          $level $::env(START_DB) $core_area $cells $macros $start]

# Report the later stage for reference, taps counted as the placement check does
if {[info exists ::env(STAGE_DB)] && $::env(STAGE_DB) ne ""} {
    lassign [measure $::env(STAGE_DB)] core_area cells taps macros
    puts [format "UTILIZATION: %s now (%s): cells %.1f um2, taps %.1f um2, macros %.1f um2, %.1f%% (%.1f%% without taps)" \
              $level $::env(STAGE_DB) $cells $taps $macros \
              [expr {100.0 * ($cells + $taps + $macros) / $core_area}] \
              [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Judge the start
set low [expr {$target - $tolerance}]
if {$start < $low || $start > $ceiling} {
    puts [format "UTILIZATION FAIL: %s starts at %.1f%%, outside %.1f%% to %.1f%% (target %s%%)" \
              $level $start $low $ceiling $target]
    exit 1
}
puts [format "UTILIZATION PASS: %s starts at %.1f%%, within %.1f%% to %.1f%% (target %s%%)" \
          $level $start $low $ceiling $target]
