# ==========================================================================
# layout_picture.tcl : small layout picture for the README
# ==========================================================================

source flow/common.tcl

set database $build_dir/final.odb
if {[info exists ::env(PICTURE_DB)]} {
  set database $::env(PICTURE_DB)
}
read_db $database

# Cells, macros and clock wires, without the power grid, signal wires and
# fill
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
# Drawn large so that standard cells show, then scaled down by the make target
save_image -width 1600 {*}$options $build_dir/ipu_layout_full.png
