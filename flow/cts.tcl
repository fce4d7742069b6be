# Clock tree and repair after it

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

open_stage repair
estimate_parasitics -placement

# Build the tree from low-Vt buffers with clock wires on M5. A level that balances its registers
# to the partitions' insertion delay itself builds the tree to the pins alone.
set cts_args {}
if {[info exists cts_no_insertion_delay] && $cts_no_insertion_delay} {
    lappend cts_args -no_insertion_delay
}
# Clock pins that the level feeds from another pin's leaf net instead of the tree: they stay off the
# clock net while the tree is built, and join the donor pin's net after it
set block [ord::get_db_block]
set donated {}
if {[info exists clock_pin_donors]} {
    foreach {name donor} $clock_pin_donors {
        set pin [[$block findInst $name] findITerm clk_core]
        set donor_pin [[$block findInst $donor] findITerm clk_core]
        if {$pin eq "NULL" || $donor_pin eq "NULL"} {
            error "no clock pin on $name or $donor"
        }
        $pin disconnect
        lappend donated $pin $donor_pin
    }
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets {*}$cts_args
foreach {pin donor_pin} $donated {
    set net [$donor_pin getNet]
    $pin connect $net
    puts "Clock tree: [[$pin getInst] getName]/clk_core joins [$net getName], the net of [[$donor_pin getInst] getName]/clk_core"
}
if {[llength $donated]} {
    repair_clock_nets
}
detailed_placement

# Split the clock leaves that cross a macro, where the level asks for it
if {[info exists clock_split_buffer]} {
    source $flow_dir/clock_split.tcl
    if {[llength [split_clock_leaves $out/reports/clock_split.txt]]} {
        detailed_placement
    }
}

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/reports/cts_skew_tree.rpt

# Delay the level's own registers to the arrival inside the partitions, where the level sets it
if {[info exists clock_balance] && $clock_balance} {
    source $flow_dir/clock_balance.tcl
    detailed_placement
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
report_clock_skew > $out/reports/cts_skew.rpt

# Repair setup and hold at both corners, legalizing after each
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 \
    -max_utilization [expr {$utilization_max * 100 + 10}]
repair_hold $cts_hold_margin 40 {*}[hold_setup_guard]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/reports/cts_check.rpt

estimate_parasitics -placement
report_stage cts

save_stage cts
