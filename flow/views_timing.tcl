# ==========================================================================
# views_timing.tcl : timing models and constraints of the tile
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

if {[info exists ::env(VIEW_CORNER)] == [info exists ::env(VIEW_MODE)]} {
  error "views_timing.tcl: name either VIEW_CORNER or VIEW_MODE"
}

set views_dir $build_dir/views

# Constraints of the revision, read after the tile's own
set revision_sdc {}
if {[info exists ::env(REVISION_SDC)]} {
  set revision_sdc $::env(REVISION_SDC)
}

read_db $build_dir/final.odb

# --------------------------------------------------------------------------
# Timing model of one corner
# --------------------------------------------------------------------------

# With several corners loaded, the model of the fast corner gets the slow
# clock-to-output. Each corner is written in a session of its own.
if {[info exists ::env(VIEW_CORNER)]} {
  set suffix $::env(VIEW_CORNER)
  set corner [dict get {ss slow tt typical ff fast} $suffix]

  read_libs [list $corner]
  read_spef $views_dir/${design_name}_$suffix.spef

  set ::clock_tree_built 1
  read_sdc constraints/views.sdc
  foreach sdc $revision_sdc {
    read_sdc $sdc
  }

  write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name \
    $views_dir/${design_name}_$suffix.lib
}

# --------------------------------------------------------------------------
# Constraints of one mode
# --------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which is found on the extracted layout at the slow and fast corners.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)

  read_libs {slow fast}
  read_spef -corner slow $views_dir/${design_name}_ss.spef
  read_spef -corner fast $views_dir/${design_name}_ff.spef

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  foreach sdc $revision_sdc {
    read_sdc $sdc
  }

  write_sdc -no_timestamp $views_dir/${design_name}_$mode.sdc
}
