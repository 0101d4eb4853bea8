# =============================================================================
# platform.tcl
# ASAP7 views, layers and grid pattern
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------

# LVT comes first, so it gives the flops, clock buffers, taps and ties.
set vt_flavours   {LVT RVT SLVT}
set primary_vt    L

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# Corner codes are the kit's: SS (0.63 V, 100 C), TT, FF.
proc kit_libs {corner {flavours {}}} {
    global lib_dir vt_flavours
    if {$flavours eq ""} {
        set flavours $vt_flavours
    }
    set files {}
    foreach vt $flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The SRAM has a typical view only, read at every corner with a 10% derate.
set sram_master fakeregfile_128x64
if {[info exists ::env(SRAM_LIB)] && $::env(SRAM_LIB) ne ""} {
    set sram_lib $::env(SRAM_LIB)
} else {
    set sram_lib $lib_dir/$sram_master.lib
}

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef  $lef_dir/$sram_master.lef

# -----------------------------------------------------------------------------
# Reading the views
# -----------------------------------------------------------------------------

proc read_kit_lefs {} {
    global tech_lef cell_lefs sram_lef
    suppress_message ODB 394
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
}

# The kit's SIMPLE libraries carry timing groups on output pins that OpenSTA
# ignores, with one warning each (STA-1212).
proc read_kit_libs {corner} {
    global sram_lib
    suppress_message STA 1212
    foreach lib [kit_libs $corner] {
        read_liberty $lib
    }
    read_liberty $sram_lib
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------

# Flops without a scan twin are barred, so that every flop maps to a DFFHQN
# that the scan stage can swap for the SDFH of the same drive.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
}
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

set tap_cell     TAPCELL_ASAP7_75t_$primary_vt
set tie_hi_cell  TIEHIx1_ASAP7_75t_$primary_vt
set tie_lo_cell  TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell  BUFx2_ASAP7_75t_$primary_vt
set site_name    asap7sc7p5t

# -----------------------------------------------------------------------------
# Routing layers and parasitics
# -----------------------------------------------------------------------------

set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer  M4

# Resistance and capacitance per um, from the kit's correlation set.
proc set_kit_rc {} {
    set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
    set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
    set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
    set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
    set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
    set_layer_rc -via V1 -resistance 1.72E-02
    set_layer_rc -via V2 -resistance 1.72E-02
    set_layer_rc -via V3 -resistance 1.72E-02
    set_layer_rc -via V4 -resistance 1.18E-02
    set_layer_rc -via V5 -resistance 1.18E-02
    set_layer_rc -via V6 -resistance 8.20E-03
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
    # Clock nets are estimated on M5 because the tree is routed there; the
    # kit's blended clock figure is about 2.7 times too resistive.
    set_wire_rc -clock -layer M5
}

# -----------------------------------------------------------------------------
# Power grid pattern
# -----------------------------------------------------------------------------

# Rails and the M5 and M6 straps, the same in the slice and in the top's spine.
set rail_width         0.018
set strap_pitch        5.4
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_offset    0.300
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_offset    0.513
set sram_strap_pitch   2.16

# V5 arrays at the kit's cut spacing of 78 nm.
set cut_pitch_v5       {0.078 0.078}

source [file join [file dirname [info script]] procedures.tcl]
