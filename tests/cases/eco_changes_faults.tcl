# ==========================================================================
# eco_changes_faults.tcl : change count against planted cell changes
# ==========================================================================

# The base compared with itself must pass with no change. A copy with one
# cell in twenty moved, swapped for its SLVT twin or turned, and a few new
# cells, must fail, as must a missing database. The script exits 0 only
# when the count fails on both.

set base_path build/ipu/final.odb
if {[info exists ::env(BASE_DB)] && $::env(BASE_DB) ne ""} {
  set base_path $::env(BASE_DB)
}
set fault_dir build/ipu_eco/faults
file mkdir $fault_dir
set missed {}

proc run_count {eco_path} {
  set ::env(BASE_DB) $::base_path
  set ::env(ECO_DB) $eco_path
  set status [catch {exec openroad -exit -no_init scripts/eco_changes.tcl 2>@1} output]
  puts [join [lsearch -all -inline -glob [split $output \n] "eco_changes:*"] \n]
  list $status $output
}

# --------------------------------------------------------------------------
# Base against itself
# --------------------------------------------------------------------------

lassign [run_count $base_path] status output
if {$status || ![string match "*eco_changes: PASS, 0 changed cells*" $output]} {
  puts "eco_changes_faults: FAIL, the base against itself does not pass with no change"
  exit 1
}

# --------------------------------------------------------------------------
# Planted changes
# --------------------------------------------------------------------------

read_db $base_path
set db    [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set index 0
set planted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[incr index] % 20} continue
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
  $inst setPlacementStatus PLACED
  switch [expr {$index / 20 % 3}] {
    0 {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $site_width}] $y
    }
    1 {
      if {![string match *_L [$master getName]]} continue
      set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
      if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
    }
    2 {
      $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    }
  }
  incr planted
}
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 10} {incr i} {
  odb::dbInst_create $block $buffer "planted_buffer_$i"
}
write_db $fault_dir/eco_changes_planted.odb
puts "eco_changes_faults: $planted cells moved, swapped or turned, 10 added"

lassign [run_count $fault_dir/eco_changes_planted.odb] status output
if {!$status || ![string match "*eco_changes: FAIL, *" $output]} {
  lappend missed "planted changes"
}

lassign [run_count $fault_dir/missing.odb] status output
if {!$status || ![string match "*FAIL, no database*" $output]} {
  lappend missed "missing database"
}

if {[llength $missed]} {
  puts "eco_changes_faults: FAIL, not caught: [join $missed {, }]"
  exit 1
}
puts "eco_changes_faults: pass, the count failed on both faults"
