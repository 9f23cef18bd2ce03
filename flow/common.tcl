# ==========================================================================
# common.tcl : platform, views and corners shared by every stage
# ==========================================================================

# --------------------------------------------------------------------------
# Design and folders
# --------------------------------------------------------------------------
set design_name ipu
set build_dir   build/ipu
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set flow_sdc    constraints/core.sdc

# --------------------------------------------------------------------------
# Platform
# --------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set rc_script     $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Threshold flavours by file tag: LVT first, SLVT for repair only
set cell_vts     {L SL}
set cell_lefs    {}
foreach vt $cell_vts {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The macros ship one typical Liberty view, used at every corner
set macro_names  {fakeram7_64x256 fakeram7_256x32 fakeram7_64x28}
set macro_lefs   {}
set macro_libs   {}
foreach name $macro_names {
  lappend macro_lefs $lef_dir/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
# Library corner of each analysis corner (SS 0.63 V 100 C, FF 0.77 V 25 C,
# TT 0.70 V 0 C)
set corner_tags {slow SS fast FF typical TT}

proc cell_libs {tag vt} {
  set dir $::lib_dir
  list \
    $dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}

# Standard cells come first, because the first library read sets the
# units (ps, fF) in which the SDC is written.
proc corner_libs {corner} {
  set tag [dict get $::corner_tags $corner]
  set libs {}
  foreach vt $::cell_vts {
    lappend libs {*}[cell_libs $tag $vt]
  }
  concat $libs $::macro_libs
}

set libs_slow    [corner_libs slow]
set libs_fast    [corner_libs fast]
set libs_typical [corner_libs typical]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
set buffer_cell  BUFx2_ASAP7_75t_L
set tie_hi_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_lo_cell  {TIELOx1_ASAP7_75t_L L}
set flop_cell    DFFHQNx1_ASAP7_75t_L
set scan_cell    SDFHx1_ASAP7_75t_L
set tap_cell     TAPCELL_ASAP7_75t_L
set fill_cells   {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set site_name    asap7sc7p5t

# The platform bars the fractional drives (congestion), scan flops and clock
# gates. Flops that have no scan twin are barred as well, so that every
# register maps to DFFHQNx1 and can be swapped for SDFHx1.
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set flop_dont_use     {DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*}
set dont_use          [concat $platform_dont_use $flop_dont_use]

# The platform's pattern bars the delay cells too. Hold repair frees them
# with unset_dont_use, and only there, since buffer_ports and repair_design
# would otherwise take them for plain buffers.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4

# --------------------------------------------------------------------------
# OpenROAD views
# --------------------------------------------------------------------------
proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_libs {{wanted {slow fast}}} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$wanted
  foreach corner $wanted {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc apply_dont_use {} {
  set_dont_use $::dont_use
}
