# ----------------------------------------------------------------------------
# kit.tcl
# ASAP7 library and technology file locations
# ----------------------------------------------------------------------------
# Sourced by both Yosys (yosys -c) and OpenROAD, so plain Tcl only.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

# Threshold flavours
# The first flavour gives the flip-flops, ties and port buffers.
set kit_vts {L R SL}

# Technology and cell abstracts
set kit_tech_lef $lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $kit_vts {
    lappend kit_cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SRAM macros
set kit_macros   {fakeregfile_64x64 fakeregfile_128x64}
set kit_macro_lefs {}
set kit_macro_libs {}
foreach macro $kit_macros {
    lappend kit_macro_lefs $lef_dir/$macro.lef
    lappend kit_macro_libs $lib_dir/$macro.lib
}

# Liberty files of one corner (SS, TT or FF) in every flavour
proc kit_libs {corner} {
    global lib_dir kit_vts
    set files {}
    foreach vt $kit_vts {
        set flavour [dict get {L LVT R RVT SL SLVT} $vt]
        foreach group {AO_%s_%s_nldm_211120.lib.gz
                       INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
        }
    }
    return $files
}

# Cells kept out of mapping and repair
# The x1p and xp cells are the kit's congestion-prone small drives. DFFHQx4
# and DFFLQx4 have no scan twin, so mapping must never pick them.
set kit_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    ICG*_ASAP7*
    SDF*_ASAP7*
}

# Fixed cells
set kit_tap_cell  TAPCELL_ASAP7_75t_R
set kit_tie_lo    TIELOx1_ASAP7_75t_L
set kit_tie_hi    TIEHIx1_ASAP7_75t_L
set kit_site      asap7sc7p5t
