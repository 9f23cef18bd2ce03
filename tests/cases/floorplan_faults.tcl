# ==========================================================================
# floorplan_faults.tcl : floorplan check against a faulty placed design
# ==========================================================================

# One fault is put into the placed design for each group below, and the
# floorplan check must fail on every one of them. The script exits 0 only
# when it does, and 1 when the check missed a fault.

source flow/common.tcl
read_db $build_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc find_one {pattern} {
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

set planted {}

# Bank turned to R0
set bank [find_one {bank_v1_even}]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus LOCKED
lappend planted "macro orientation and regions"

# Bank 5 um off the east edge
set bank [find_one {bank_v3_odd}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x - 5 * $dbu}] $y
$bank setPlacementStatus LOCKED
lappend planted "macros flush with the core edge or 14.0 um from it"

# Congestion pin on the north edge
set die [$block getDieArea]
set bterm [$block findBTerm "cg_data\[0\]"]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {10 * $dbu}] [expr {[$die yMax] - $dbu / 2}] \
  [expr {10 * $dbu + [$layer getWidth]}] [$die yMax]
$bpin setPlacementStatus FIRM
lappend planted "pin sides and layers"

# Cell in the notch
set cell [find_one {u_link_rx}]
$cell setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}]
lappend planted "every instance is placed inside the core L"

# Chain 3 cut after its tenth flop
set chain_file [open $build_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  lassign [split $line] chain position name
  if {$chain eq "3" && $position eq "10"} {
    [[$block findInst $name] findITerm SI] disconnect
  }
}
close $chain_file
lappend planted "8 balanced scan chains through every flop"

# Check
set check_keeps_session 1
source scripts/check_floorplan.tcl

set missed 0
foreach name $planted {
  if {$name ni $failed_checks} {
    puts "MISSED $name"
    incr missed
  }
}
# Success here means that the check failed on every fault, so a crash of
# this script can never pass for a caught fault
if {$missed == 0} {
  puts "the floorplan check failed on all [llength $planted] faults"
  exit 0
}
exit 1
