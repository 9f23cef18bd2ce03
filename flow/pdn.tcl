# ==========================================================================
# pdn.tcl : power grid from M1 rails to the M9 mesh
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/1_floorplan.odb

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------

# Odd layers run vertically and even layers horizontally on ASAP7, so the
# M6 straps reach M8 only through the M7 straps. M8 and M9 carry nothing
# but power, and the block's supply pins are the M9 straps.
#
# M7 and M8 straps stand 10.8 um apart. At 21.6 um the local table drew its
# current over up to 10 um of M6 and dropped 5.7% on VSS in the sign-off run
# of the first final layout (limit 2.5%). M7 carries under 5% of the signal
# wiring at global route, so the denser straps cost little.
define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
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
#
# The core grid's straps stop 1 um from each macro, inside the 2 um in which
# the rows are cut. With a 2 um halo the M5 straps ended 5 nm short of the
# last rail below the VC 3 banks, which then had no via over 40 um and
# dropped 4.1% on VDD in the sign-off run of the first final layout.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains Core -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $build_dir/2_pdn.odb
