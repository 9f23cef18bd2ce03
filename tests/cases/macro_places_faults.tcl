# ==========================================================================
# macro_places_faults.tcl : macro check against a moved and a turned bank
# ==========================================================================

# The base compared with itself must pass. A copy with one bank moved by a
# micron and another turned must fail with both named, as must a missing
# database. The script exits 0 only when the check fails on both.

set base_path build/ipu/final.odb
if {[info exists ::env(BASE_DB)] && $::env(BASE_DB) ne ""} {
  set base_path $::env(BASE_DB)
}
set fault_dir build/ipu_eco/faults
file mkdir $fault_dir
set missed {}

proc run_check {eco_path} {
  set ::env(BASE_DB) $::base_path
  set ::env(ECO_DB) $eco_path
  set status [catch {exec openroad -exit -no_init scripts/macro_places.tcl 2>@1} output]
  puts [join [lsearch -all -inline -glob [split $output \n] "macro_places:*"] \n]
  list $status $output
}

lassign [run_check $base_path] status output
if {$status || ![string match "*macro_places: PASS*" $output]} {
  puts "macro_places_faults: FAIL, the base against itself does not pass"
  exit 1
}

# --------------------------------------------------------------------------
# Moved and turned banks
# --------------------------------------------------------------------------

read_db $base_path
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved  [$block findInst u_vc_buffer.u_bank_v1_even.u_macro]
set turned [$block findInst u_vc_buffer.u_bank_v2_odd.u_macro]
if {$moved eq "NULL" || $turned eq "NULL"} {
  puts "macro_places_faults: FAIL, the banks to plant are not in $base_path"
  exit 1
}

lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $dbu}] $y
$moved setPlacementStatus LOCKED

$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MY" : "R0"}]
$turned setPlacementStatus LOCKED

write_db $fault_dir/macro_places_moved.odb
puts "macro_places_faults: [$moved getName] moved by 1 um, [$turned getName] turned to [$turned getOrient]"

lassign [run_check $fault_dir/macro_places_moved.odb] status output
if {!$status || ![string match "*u_bank_v1_even*" $output] || ![string match "*u_bank_v2_odd*" $output]} {
  lappend missed "moved and turned banks"
}

lassign [run_check $fault_dir/missing.odb] status output
if {!$status || ![string match "*FAIL, no database*" $output]} {
  lappend missed "missing database"
}

if {[llength $missed]} {
  puts "macro_places_faults: FAIL, not caught: [join $missed {, }]"
  exit 1
}
puts "macro_places_faults: pass, the check failed on both faults"
