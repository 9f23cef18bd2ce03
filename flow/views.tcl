# ==========================================================================
# views.tcl : DEF, LEF abstract, netlists and SPEF of the tile
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
if {$view ni {def abstract parasitics}} {
  error "views.tcl: unknown view $view"
}

set views_dir $build_dir/views

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# DEF for streaming
# --------------------------------------------------------------------------

if {$view eq "def"} {
  file mkdir $build_dir/gds
  write_def $build_dir/gds/$design_name.def

  # The stream reads the DEF with the LEF files that built the database
  set lef_list [open $build_dir/gds/$design_name.lefs w]
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $lef_list [file normalize $lef]
  }
  close $lef_list
}

# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------

# Signal wires fill M1 to M7 and the supply mesh fills M8 and M9, so every
# occupied layer is blocked whole and the top reaches the tile at its pins.
if {$view eq "abstract"} {
  file mkdir $views_dir
  set abstract $views_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # The bloated obstructions cover the bounding box, notch included. The
  # technology has no overlap layer for an L outline, so each one is cut
  # back to the L. The top can then route in the notch and reach the
  # link-layer pins on its edges.
  set die      [$block getDieArea]
  set die_box  [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set corners  [[$block getDieAreaPolygon] getPoints]
  set outline  {}
  for {set index 0} {$index < [$corners size] - 1} {incr index} {
    set corner [$corners get $index]
    lappend outline [expr {([$corner getX] - [$die xMin]) / double($dbu)}] \
                    [expr {([$corner getY] - [$die yMin]) / double($dbu)}]
  }

  set source [open $abstract]
  set lines  [split [read $source] "\n"]
  close $source

  set clipped 0
  set in_obstructions 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set whole 1
      foreach value [list $x1 $y1 $x2 $y2] limit $die_box {
        if {abs($value - $limit) > 0.001} {
          set whole 0
        }
      }
      if {$whole} {
        set line "${indent}POLYGON $outline ;"
        incr clipped
      }
    }
    lappend result $line
  }
  if {$clipped == 0} {
    error "views.tcl: no obstruction of the whole outline in $abstract"
  }

  set target [open $abstract w]
  puts -nonewline $target [join $result "\n"]
  close $target
  puts "views.tcl: $clipped obstructions cut back to the L outline"
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# Taps, fill and decap have no logic, so the netlists leave them out
if {$view eq "abstract"} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design_name.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/${design_name}_pg.v
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Nothing is written to the database after extraction, which drops the
# router's patches.
if {$view eq "parasitics"} {
  file mkdir $views_dir
  set spef $views_dir/${design_name}_ss.spef
  file delete $spef
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    error "views.tcl: no parasitics extracted, so the database is not routed"
  }

  # The platform's rules hold one process corner, so the three files are
  # equal. The top still finds a SPEF under each corner's name.
  file copy -force $spef $views_dir/${design_name}_tt.spef
  file copy -force $spef $views_dir/${design_name}_ff.spef
}
