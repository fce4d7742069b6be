# Top partitions and channels

# Place each partition by instance name
dict for {name place} $partition_places {
    lassign $place x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no partition instance $name"
    }
    $inst setOrient $orient
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus FIRM
    puts "Partition: $name ([[$inst getMaster] getName]) at $x $y $orient"
}

# Keep global placement out of the channels, which carry the wires between partitions. The
# blockages are soft, so repair and clock buffers can still go there.
foreach channel $channel_blockages {
    lassign $channel lx ly ux uy
    set blockage [odb::dbBlockage_create $block [expr {int($lx * $dbu)}] [expr {int($ly * $dbu)}] \
                      [expr {int($ux * $dbu)}] [expr {int($uy * $dbu)}]]
    $blockage setSoft
}

# Keep M2 and M3 off the strip along the notch's east-facing edge. The detailed router left M2
# wires to the dep_ pins within spacing of the notch there, and no cell sits in the strip.
set notch_strip 0.54
foreach name {M2 M3} {
    set layer [[$block getTech] findLayer $name]
    odb::dbObstruction_create $block $layer \
        [expr {int(round(([lindex $notch 0] - $notch_strip) * $dbu))}] [expr {int(round([lindex $notch 1] * $dbu))}] \
        [expr {int(round([lindex $notch 0] * $dbu))}] [expr {int(round([lindex $die 3] * $dbu))}]
}
