# ASAP7 views of Galaxite-ICE
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc asap7_libs {vt corner} {
    global lib_dir
    set tag [dict get {RVT R SLVT SL} $vt]
    set files {}
    foreach {group date} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $files
}

# RVT is the base, so it comes first; SLVT is the only second flavor. Macros' views are typical only.
set macro_masters {fakeregfile_128x64 fakeram_256x128}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set libs_ss [concat [asap7_libs RVT SS] [asap7_libs SLVT SS] $macro_libs]
set libs_ff [concat [asap7_libs RVT FF] [asap7_libs SLVT FF] $macro_libs]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells kept out of the netlist
# DFFHQx4 and the other Q-output, set-reset and negative-edge flops have no scan twin of the same function.
# Scan flops come from the scan swap after the floorplan. SLVT registers, clock gates and latches are barred so
# that every register and the clock stay RVT.
set dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
