# Routing keep-outs at the partitions' side edges, for the top's global-route stage

# Keep the top's wires off the partitions' west and east edges, where the abstract obstructs M1 to M6
# to the edge and the edge pins are M4 shapes reaching 0.3 um inside. The level gives a strip outside
# each edge with its layers, and a band inside it with its layers, which stops short of the top's own
# supply straps on those layers. Outside: the detailed router reached an edge pin from an M7 track
# hugging the edge and left an M6 end 0.016 um from the obstruction (run pass-6, first revision: the
# markers at slice 3's west edge, which the ECO's reroute turned into a short; run pass-3: four such
# shorts in each revision). Inside: with only the outside strip, it ran M7 over the tree manager's
# east-edge pins, just inside the outline, and dropped through the obstructed M6 and M5 to them (run
# pass-7, first revision: 10 shorts on two nets). The strips are routing obstructions in the database
# only and draw nothing.
proc add_edge_keepouts {outside outside_layers inside inside_layers} {
    global partition_places
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tech [$block getTech]
    set out_width [expr {int(round($outside * $dbu))}]
    set in_width [expr {int(round($inside * $dbu))}]
    set clearance [expr {int(round(0.1 * $dbu))}]
    set count 0
    foreach name [dict keys $partition_places] {
        set bbox [[$block findInst $name] getBBox]
        set ly [$bbox yMin]
        set uy [$bbox yMax]
        foreach {edge sign} [list [$bbox xMin] 1 [$bbox xMax] -1] {
            foreach layer_name $outside_layers {
                set layer [$tech findLayer $layer_name]
                set far [expr {$edge - $sign * $out_width}]
                odb::dbObstruction_create $block $layer [expr {min($edge, $far)}] $ly [expr {max($edge, $far)}] $uy
                incr count
            }
            foreach layer_name $inside_layers {
                set layer [$tech findLayer $layer_name]
                # The band's inner side stops short of the nearest supply wire on the layer within it
                set depth $in_width
                foreach net [$block getNets] {
                    if {[$net getSigType] ni {POWER GROUND}} continue
                    foreach swire [$net getSWires] {
                        foreach wire [$swire getWires] {
                            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                            if {[$wire yMax] <= $ly || [$wire yMin] >= $uy} continue
                            set near [expr {$sign > 0 ? [$wire xMin] - $edge : $edge - [$wire xMax]}]
                            set far [expr {$sign > 0 ? [$wire xMax] - $edge : $edge - [$wire xMin]}]
                            if {$far > 0 && $near < $depth + $clearance} {
                                set depth [expr {min($depth, $near - $clearance)}]
                            }
                        }
                    }
                }
                if {$depth <= 0} {
                    puts "Keep-out: no band inside $name at [expr {double($edge) / $dbu}] um on $layer_name, a supply wire there"
                    continue
                }
                set inner [expr {$edge + $sign * $depth}]
                odb::dbObstruction_create $block $layer [expr {min($edge, $inner)}] $ly [expr {max($edge, $inner)}] $uy
                if {$depth < $in_width} {
                    puts [format "Keep-out: band inside %s at %.3f um on %s cut to %.3f um by a supply wire" \
                              $name [expr {double($edge) / $dbu}] $layer_name [expr {double($depth) / $dbu}]]
                }
                incr count
            }
        }
    }
    puts "Keep-out: $count strips at the partitions' side edges ($outside um on $outside_layers outside, $inside um on $inside_layers inside)"
}
