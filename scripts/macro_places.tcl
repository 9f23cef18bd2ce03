# ==========================================================================
# macro_places.tcl : macro places and orientations against the base
# ==========================================================================

set base_path build/ipu/final.odb
if {[info exists ::env(BASE_DB)] && $::env(BASE_DB) ne ""} {
  set base_path $::env(BASE_DB)
}
set eco_path build/ipu_eco/final.odb
if {[info exists ::env(ECO_DB)] && $::env(ECO_DB) ne ""} {
  set eco_path $::env(ECO_DB)
}

# --------------------------------------------------------------------------
# Macros of each database
# --------------------------------------------------------------------------

proc macros_of {path} {
  if {![file exists $path]} {
    puts "macro_places: FAIL, no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "macro_places: FAIL, no design in $path"
    exit 1
  }
  set macros [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set macros [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $macros
}

set base [macros_of $base_path]
set eco  [macros_of $eco_path]
puts "macro_places: base $base_path, [dict size $base] macros; ECO $eco_path, [dict size $eco] macros"
if {[dict size $base] == 0} {
  puts "macro_places: FAIL, no macro in $base_path"
  exit 1
}

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

set faults {}
dict for {name was} $base {
  if {![dict exists $eco $name]} {
    lappend faults "$name is missing"
    continue
  }
  lassign $was master location orient
  lassign [dict get $eco $name] now_master now_location now_orient
  if {$now_master ne $master} {
    lappend faults "$name is a $now_master, was a $master"
  }
  if {$now_location ne $location || $now_orient ne $orient} {
    lappend faults "$name at $now_location $now_orient, was at $location $orient"
  }
}
dict for {name now} $eco {
  if {![dict exists $base $name]} {
    lappend faults "$name is new"
  }
}

foreach fault $faults {
  puts "macro_places: $fault"
}
if {[llength $faults]} {
  puts "macro_places: FAIL, [llength $faults] of [dict size $base] macros differ from the base"
  exit 1
}
puts "macro_places: PASS, [dict size $base] macros in the base's places and orientations"
