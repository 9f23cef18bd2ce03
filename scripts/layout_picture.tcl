# ==========================================================================
# layout_picture.tcl : small placement picture for the README
# ==========================================================================

source flow/common.tcl

set database $build_dir/3_place.odb
if {[info exists ::env(PICTURE_DB)]} {
  set database $::env(PICTURE_DB)
}
read_db $database

# Cells and macros only, without the power grid and wires
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
# Drawn large so that standard cells show, then scaled down by the make target
save_image -width 1600 {*}$options $build_dir/ipu_place_full.png
