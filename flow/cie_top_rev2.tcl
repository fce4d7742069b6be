# Engine top settings, second revision

source [file dirname [info script]]/cie_top.tcl
set level cie_top

# The notch's east-facing edge moves west by 8% of the width, from 0.65 W to 0.57 W, over the notch's
# full height. The edge stays on the site grid, so the strip is 28.026 um (8.009% of W).
set notch {199.422 149.04}
set die_polygon {0 0 349.92 0 349.92 149.04 199.422 149.04 199.422 271.08 0 271.08}
set core_polygon {0.54 0.54 349.38 0.54 349.38 148.5 198.882 148.5 198.882 270.54 0.54 270.54}
dict set edges notch_east {x 199.422 -1}

# The RTL and the partitions are frozen for the outline change, so the scan chains keep the first
# revision's order, flop for flop
set scan_order_level cie_top

# One round of detour measurement in the clock balance. With three, the second revision's measured
# detours grew from round to round (run pass-5: 171, 230 and 212 ps at most; the first revision's fell
# from 151 to 50 and 55), since the chains of each round lengthened the routes of the nets that they
# joined in the crowded north margin, and its global-route stage read -193.7 ps of setup at SS and
# -128.3 ps of hold at FF. With one round it read +3.6 and +30.0 ps (probe against the pass-2
# partitions).
set balance_rounds 1

# The global-route stage's incremental route after repair may end with overflow, because the stage
# that follows routes the repaired netlist again from scratch and stops on any overflow. The
# incremental route stopped the flow with GRT-0116 (run pass-11: 17 overflows, 14 of them on M4),
# and a fresh route of the same netlist ended clean.
set global_route_fresh 1

# M4 and M6 keep 15% of their tracks back in the global router, against 25% on the other layers. The
# north margin carries every north port's data east to the tree manager on M2, M4 and M6 alone, and the
# shorter north edge crowds it. With 25%, the router took 65 nets of the margin west round slice 0 and
# back through the band channel, each about 490 um for a bounding box of 140 by 125 um, and the first
# global route read -1046 ps of setup at SS (cim_rx_data[221] into north port 3; run pass-13's
# placement). With 15% on M4 and M6 no net went round, and the same route read -1.6 ps.
lappend global_route_adjustments M4 0.15 M6 0.15

# Slice 0's clock pin, on its north edge, joins the leaf net of slice 1's clock pin after the tree is
# built. That net runs in the band channel straight south of it, and the wire between them crosses
# slice 0 north and south on M7. Left to the tree builder, the pin got a buffer in the channel east of
# slice 0, whose net must cross it east and west, where no layer is free (run pass-5b: routed 334 um
# round slice 0's south and west sides, clock slew 0.53 ns, 50 port registers 77 ps late at FF; with
# the channels closed to the tree's buffers, run pass-6a, the north margin's registers were fed from
# the band channel and came 141 ps late).
set clock_pin_donors {u_slice0 u_slice1}

# The clk_core reset synchronizer's flops and the cells beside them, moved after global placement to
# the band channel west of the tree manager. The synchronizer follows the reset pin, which the
# second revision keeps on the notch's north edge where the first revision has it, now 29 um east of
# the notch's corner; from there its ready gating reached the north ready ports through five long-wire
# buffers (run pass-7: setup -18.6 ps at SS on u_core_reset.u_sync.stage2_reg to cim_rx_ready[3],
# the west ready ports desc_ready[0:1] +9.2 ps). From the channel, the north ports lie about 140 um
# away through the channel between slice 0 and the tree manager instead of 215 um, and every west
# ready port is nearer too. The reset pin's path to the flops is asynchronous and not timed.
set reset_sync_flops {u_core_reset.u_sync.stage1_reg u_core_reset.u_sync.stage2_reg}
set reset_sync_place {118.5 141.0}
proc level_before_save {stage} {
    if {$stage eq "global_place"} {
        move_cluster $::reset_sync_flops $::reset_sync_place
    }
}

# Move flops, with the cells that they join by nets of at most three pins (two steps out, not through
# clock or port nets), so that their centre lands on a place in um, keeping their offsets
proc move_cluster {names place} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cluster {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name to move"
        }
        dict set cluster $name $inst
    }
    set front [dict values $cluster]
    for {set step 0} {$step < 2} {incr step} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
                if {[llength [$net getITerms]] > 3} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[[$cell getMaster] isBlock] || [dict exists $cluster [$cell getName]]} continue
                    dict set cluster [$cell getName] $cell
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [[dict get $cluster $name] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set dx [expr {int(round([lindex $place 0] * $dbu - $x / [llength $names]))}]
    set dy [expr {int(round([lindex $place 1] * $dbu - $y / [llength $names]))}]
    dict for {name inst} $cluster {
        lassign [$inst getLocation] ix iy
        $inst setLocation [expr {$ix + $dx}] [expr {$iy + $dy}]
    }
    puts [format "Moved %d cells by (%.1f, %.1f) um: %s" [dict size $cluster] \
              [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [dict keys $cluster]]
}

# The synchronizer's second stage is clocked 30 ps ahead of the balance target. Its ready gating
# reaches the north ready ports in about 500 ps of the 501 ps that their budget leaves (probe
# pass-9p at global route, with the synchronizer moved: -7.9 ps at SS on cim_rx_ready[3], a net that
# repair buffers through the west margin to serve the west ready ports too). Its branch is shared
# with the registers beside it, which come early with it; at 30 ps they stay within the port-register
# skew limit (58.8 ps from the mean) with the balance's own 15 ps tolerance. Paths from them lose the
# same 30 ps of hold, which the hold repair after the tree covers.
set balance_early {u_core_reset.u_sync.stage2_reg/CLK 30.0}
