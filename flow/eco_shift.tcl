# ECO of hold in the shift mode

# The shift constraints time scan_en to the scan flops' SE pins, which the functional ECO never sees.
# On the routed slice they missed by 13.4 ps at FF (run pass-12: scan_en to pub.entries[849]_reg/SE),
# since its clock arrives over the SRAM column later than the shift-hold stage's placement estimate.
set eco_mode shift
source [file dirname [info script]]/eco.tcl
