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

# Slice 0's clock pin, on its north edge, joins the leaf net of slice 1's clock pin after the tree is
# built. That net runs in the band channel straight south of it, and the wire between them crosses
# slice 0 north and south on M7. Left to the tree builder, the pin got a buffer in the channel east of
# slice 0, whose net must cross it east and west, where no layer is free (run pass-5b: routed 334 um
# round slice 0's south and west sides, clock slew 0.53 ns, 50 port registers 77 ps late at FF; with
# the channels closed to the tree's buffers, run pass-6a, the north margin's registers were fed from
# the band channel and came 141 ps late).
set clock_pin_donors {u_slice0 u_slice1}
