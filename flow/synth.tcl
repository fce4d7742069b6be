# Synthesis

yosys -import
source [file dirname [info script]]/kit.tcl

set top $::env(LEVEL)
set out $::env(OUT)
set period $::env(CLOCK_PERIOD)
file mkdir $out

# Read the slow corner, and the macros and partitions as black boxes
set libs [cell_libs ss]
foreach lib $libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}
set blackboxes [expr {[info exists ::env(BLACKBOX_FILES)] ? $::env(BLACKBOX_FILES) : ""}]
foreach file $blackboxes {
    read_verilog -lib $file
}

# Read the RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top $top
tee -q -o $out/hierarchy.txt ls

# Elaborate and optimize at word level
synth -top $top -flatten -run :fine
opt -purge

# Map to gates without the kit's adder cells, so that ABC sees the carry chains
synth -top $top -run fine:check -noabc
opt -purge

# Gate enabled registers with ICGs
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size 4
opt_clean

# Tie every inferred ICG's test enable to scan_en, so that scan shifting passes every gate while
# capture keeps each register's enable. Yosys would tie it low, which stops the clock of the gated
# registers in shift; tied to test_mode, the gated registers would load every cycle in test mode
# where the RTL holds them, and the gate-level run of the fabric-reset test failed so.
set gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]
if {[llength $gates] > 0} {
    yosys cd $top
    foreach gate [split [string trim $gates] "\n"] {
        set gate [lindex [split $gate /] end]
        connect -port $gate SE scan_en
    }
    yosys cd ..
}
log "Clock gates: [llength [split [string trim $gates] \n]]"

# Name every register after the net that it drives
splitnets
yosys rename -wire -suffix _reg t:\$_DFF* t:\$_SDFF* t:\$_DFFE* t:\$_SDFFE* t:\$_SDFFCE* t:\$_DFFSR* t:\$_ALDFF*
opt_clean

# Map the registers
set dff_lib [lindex $libs 4]
set dff_args {}
foreach cell $dont_use {
    lappend dff_args -dont_use $cell
}
dfflibmap -liberty $dff_lib {*}$dff_args
opt

# Map the logic for delay at the clock period
setundef -zero
set abc_args {}
foreach lib $libs {
    lappend abc_args -liberty $lib
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
abc -D $period -constr $out/abc.constr {*}$abc_args {*}$dff_args
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# List the synchronizer flops, which keep their reset and stay out of the scan chains
set sync [tee -q -s result.string select -list t:DFF* a:src=*cie_sync* %i]
set fh [open $out/sync_flops.txt w]
foreach name [split [string trim $sync] "\n"] {
    if {$name ne ""} {
        puts $fh [string map {\\ {}} [lindex [split $name /] end]]
    }
}
close $fh

# Report and write
tee -o $out/check.txt check -mapped
tee -o $out/stat.txt stat {*}$abc_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
