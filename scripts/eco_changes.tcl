# ==========================================================================
# eco_changes.tcl : share of cells that the ECO changed
# ==========================================================================

set change_limit_pct 4.0

set base_path build/ipu/final.odb
if {[info exists ::env(BASE_DB)] && $::env(BASE_DB) ne ""} {
  set base_path $::env(BASE_DB)
}
set eco_path build/ipu_eco/final.odb
if {[info exists ::env(ECO_DB)] && $::env(ECO_DB) ne ""} {
  set eco_path $::env(ECO_DB)
}

# --------------------------------------------------------------------------
# Databases
# --------------------------------------------------------------------------

proc load_block {path} {
  if {![file exists $path]} {
    puts "eco_changes: FAIL, no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "eco_changes: FAIL, no design in $path"
    exit 1
  }
  return [$chip getBlock]
}

# Macros are held in place by macro_places.tcl, so standard cells are
# counted here, without fill, decap and taps
proc cells_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set base [cells_of [load_block $base_path]]
set eco  [cells_of [load_block $eco_path]]
puts "eco_changes: base $base_path, [dict size $base] cells"
puts "eco_changes: ECO $eco_path, [dict size $eco] cells"
if {[dict size $base] == 0} {
  puts "eco_changes: FAIL, no standard cells in $base_path"
  exit 1
}

# --------------------------------------------------------------------------
# Changes
# --------------------------------------------------------------------------

set new_cells 0
set resized_cells 0
set moved_cells 0
dict for {name now} $eco {
  if {![dict exists $base $name]} {
    incr new_cells
    continue
  }
  lassign [dict get $base $name] master location orient
  if {[lindex $now 0] ne $master} {
    incr resized_cells
  } elseif {[lindex $now 1] ne $location || [lindex $now 2] ne $orient} {
    incr moved_cells
  }
}
set removed_cells 0
dict for {name was} $base {
  if {![dict exists $eco $name]} {
    incr removed_cells
  }
}

set changed [expr {$new_cells + $resized_cells + $moved_cells}]
set limit [expr {int([dict size $base] * $change_limit_pct / 100.0)}]
set share [expr {100.0 * $changed / [dict size $base]}]
puts "eco_changes: $new_cells new, $resized_cells resized, $moved_cells moved; $removed_cells removed, not counted"
set figure [format "%d changed cells, %.2f%% of %d base cells, limit %.0f%% (%d)" \
  $changed $share [dict size $base] $change_limit_pct $limit]
if {$changed > $limit} {
  puts "eco_changes: FAIL, $figure"
  exit 1
}
puts "eco_changes: PASS, $figure"
