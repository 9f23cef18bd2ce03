# ==========================================================================
# ir_grid.tcl : static drop of the final layout under other power grids
# ==========================================================================

# An exploration, not a check: it redraws the grid on a copy of the final
# database in memory (pdngen over the routed wires), takes the cells' power
# from OpenSTA at TT with an input activity of 0.2 and the macros' power of the
# specification, and solves both supplies over the M9 pins. The figures serve
# to compare grids with one another; the sign-off run's drop is the measure.
#
# Usage: DB=final.odb SPEF=ipu_tt.spef VARIANT=name OUT=dir \
#          openroad -exit -no_init scripts/explore/ir_grid.tcl
# VARIANT: base (the grid as built), halo, halo_m7, halo_m7m8, table (dense
# M5 over the local table), move (local table two rows lower), table_move.

source flow/common.tcl

set variants {
  base       {}
  halo       {halo 1.0 m7pitch 21.6 m8pitch 21.6 table_pitch 2.16 move 0}
  halo_m7    {halo 1.0 m7pitch 10.8 m8pitch 21.6 table_pitch 2.16 move 0}
  halo_m7m8  {halo 1.0 m7pitch 10.8 m8pitch 10.8 table_pitch 2.16 move 0}
  table      {halo 1.0 m7pitch 10.8 m8pitch 10.8 table_pitch 1.08 move 0}
  move       {halo 1.0 m7pitch 10.8 m8pitch 10.8 table_pitch 2.16 move 1}
  table_move {halo 1.0 m7pitch 10.8 m8pitch 10.8 table_pitch 1.08 move 1}
}
set variant $::env(VARIANT)
if {![dict exists $variants $variant]} {
  error "unknown variant $variant"
}
set settings [dict get $variants $variant]
file mkdir $::env(OUT)

read_db $::env(DB)

# The grid is redrawn before any timing data exists
if {[dict size $settings] > 0} {
  dict with settings {}
  if {$move} {
    set table [[ord::get_db_block] findInst u_route.u_local_table.local_table.u_macro]
    $table setPlacementStatus PLACED
    lassign [$table getLocation] x y
    $table setLocation $x [expr {$y - 540}]
    $table setPlacementStatus FIRM
  }
  # --------------------------------------------------------------------------
  # Supplies
  # --------------------------------------------------------------------------

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  pdngen -ripup
  pdngen -reset
  set_voltage_domain -name Core -power VDD -ground VSS

  # --------------------------------------------------------------------------
  # Standard cell grid
  # --------------------------------------------------------------------------

  # Odd layers run vertically and even layers horizontally on ASAP7, so the
  # M6 straps reach M8 only through sparse M7 straps. M8 and M9 carry nothing
  # but power, and the block's supply pins are the M9 straps.
  define_pdn_grid -name core -voltage_domains Core -pins M9

  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7pitch -offset 4.0
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $m8pitch -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The default via arrays stand too close for the V6, V7 and V8 spacing
  # rules, so the cuts are spread to the pitches that pass the rule deck.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # --------------------------------------------------------------------------
  # Macro grid
  # --------------------------------------------------------------------------

  # The fakeram supplies are horizontal M4 bars across the whole macro. Dense
  # M5 straps over each macro pick them up and meet the core M6 straps, which
  # pass over the macros because the macro obstructions stop at M4.
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set dense {fakeram7_64x28}
  set sparse {}
  foreach m [lsort -unique $macro_masters] { if {$m ni $dense} { lappend sparse $m } }
  define_pdn_grid -name macros -macro -cells $sparse -voltage_domains Core -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
  define_pdn_grid -name tables -macro -cells $dense -voltage_domains Core -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch $table_pitch -offset 0.54
  add_pdn_connect -grid tables -layers {M4 M5}
  add_pdn_connect -grid tables -layers {M5 M6}
  pdngen
}

read_libs {typical}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(SPEF)
set_power_activity -input -activity 0.2

# M8 and M9 have no resistance in the technology LEF: they take M7's
set tech [ord::get_db_tech]
set r7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $r7
}
foreach layer {V7 V8} {
  if {[[$tech findLayer $layer] getResistance] == 0} {
    [$tech findLayer $layer] setResistance [[$tech findLayer V6] getResistance]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.004
  } elseif {$master in {fakeram7_256x32 fakeram7_64x28}} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0015
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUT)/$variant.$net.csv
}
