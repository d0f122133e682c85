# ASAP7 views and cell choices, shared by synthesis and layout

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t

# The first threshold gives the flops, clock buffers, taps and ties
set kit_vts {L R SL}
set kit_vt_names {L LVT R RVT SL SLVT}
set kit_macros {fakeram7_256x32 fakeram_256x128 fakeram_256x64}

# Liberty files of one corner (SS, TT or FF), macros last
proc kit_liberty {corner} {
    global kit_dir kit_vts kit_vt_names kit_macros
    set lib $kit_dir/lib/NLDM
    set files {}
    foreach vt $kit_vts {
        set name [dict get $kit_vt_names $vt]
        lappend files \
            $lib/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
            $lib/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib \
            $lib/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $kit_macros {
        lappend files $lib/$macro.lib
    }
    return $files
}

proc kit_lefs {} {
    global kit_dir kit_vts kit_macros
    set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $kit_vts {
        lappend files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $kit_macros {
        lappend files $kit_dir/lef/$macro.lef
    }
    return $files
}

# Barred cells. The weakest sizes crowd the pins of M1 and M2. Flops without
# a scan twin (DFFHQx4, DFFLQx4 and the asynchronous DFFASRHQNx1) are barred,
# so that every flop can be swapped for SDFH after the floorplan, and flops,
# scan flops and latches come from the first threshold only. Clock gates stay
# free: only the RTL instantiates them.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN* DHL* DLL* SDFL*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
}

# Synthesis maps no scan flops: they come from the swap alone
set kit_dont_use_synthesis [concat $kit_dont_use SDF*]

# Scan twin of each plain flop: same drive and threshold, QN kept
proc kit_scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}
