# ASAP7 views

set kit $::env(FLOW_HOME)/platforms/asap7
set kit_lib $kit/lib/NLDM

# Threshold flavors, the first gives the flops and clock cells
set vts {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
    lappend cell_lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set cell_gds {}
foreach vt $vts {
    lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# Macros and their only, typical, Liberty views
set macro_names {fakeram_256x64 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $kit/lef/$name.lef
    lappend macro_libs $kit_lib/$name.lib
}

# Corners: kit suffix, then the extraction corner used by the flow
set corners {ss ff tt}
set corner_tag {ss SS ff FF tt TT}

# Return the cell Liberty files of one corner
proc cell_libs {corner} {
    global kit_lib vts vt_names corner_tag
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt $vts {
        set name [dict get $vt_names $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $kit_lib/asap7sc7p5t_${group}_${name}_${tag}_nldm_${stamp}.lib.gz
        }
        lappend files $kit_lib/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    return $files
}

# Cells that neither synthesis nor repair may use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Typical supply, and the SRAM power that the drop analysis assumes
set supply_volts 0.70
set macro_power_mw {fakeram_256x64 3.0 fakeram7_128x64 2.0}
