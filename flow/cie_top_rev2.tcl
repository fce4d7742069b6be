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
