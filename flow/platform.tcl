# PLATFORM COPY
# flow/setup_platform.sh builds this copy, without the withdrawn SRAM views.
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir build/platform/asap7
}
set lib_dir $platform_dir/lib/NLDM
set vt_flavors {LVT RVT SLVT}

# LIBERTY BY CORNER
# The first file sets the time unit (ps), so the SRAM view, in ns, goes last.
proc corner_libs {corner} {
    global lib_dir vt_flavors
    set files {}
    foreach vt $vt_flavors {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}
set slow_libs [corner_libs SS]
set typical_libs [corner_libs TT]
set fast_libs [corner_libs FF]

# The SRAM has a typical view only, read at every corner.
set macro_libs [list $lib_dir/fakeram_256x64.lib]

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set wire_rc_tcl $platform_dir/setRC.tcl

# CELL USE
# DFFHQx4 and DFFLQx4 have no scan twin and DFFASRHQN no scan twin without
# an asynchronous reset, so scan insertion could not replace them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Scan flops come from scan insertion.
set synth_dont_use [concat $dont_use_cells {SDF*}]

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
