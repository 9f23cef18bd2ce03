# ==========================================================================
# cell_budget_faults.tcl : cell budget against planted SLVT and hold cells
# ==========================================================================

# The budget is measured on the placed database, with the utilization
# tolerance set just wide enough to pass. SLVT swaps and hold buffers are
# then planted, and all three budgets must fail. The script exits 0 only
# when they do.

source flow/common.tcl

set database $build_dir/3_place.odb
if {[info exists ::env(BUDGET_DB)] && $::env(BUDGET_DB) ne ""} {
  set database $::env(BUDGET_DB)
}
read_db $database

set block [ord::get_db_block]
set db    [ord::get_db]
set budget_keeps_session 1

# --------------------------------------------------------------------------
# Clean database
# --------------------------------------------------------------------------

unset -nocomplain ::env(UTIL_TOLERANCE)
source scripts/cell_budget.tcl
set ::env(UTIL_TOLERANCE) [format %.2f [expr {abs($util_pct - $target_util_pct) + 0.5}]]
source scripts/cell_budget.tcl
if {[llength $failed]} {
  puts "cell_budget_faults: FAIL, the clean database already fails $failed"
  exit 1
}
set clean_cells $cell_count

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# Every second LVT cell swapped for its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

# Hold buffers worth a tenth of the cell area, named as repair names them
set buffer [$db findMaster HB4xp67_ASAP7_75t_L]
set buffer_area [master_area $buffer]
set wanted [expr {int(0.10 * $cell_area / $buffer_area) + 1}]
for {set i 0} {$i < $wanted} {incr i} {
  odb::dbInst_create $block $buffer "hold[expr {900000 + $i}]"
}
puts "cell_budget_faults: $swapped cells swapped to SLVT, $wanted hold buffers added to $clean_cells cells"

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

source scripts/cell_budget.tcl

set missed {}
foreach key {slvt_share hold_buffer_area utilization} {
  if {$key ni $failed} {
    lappend missed $key
  }
}
if {[llength $missed]} {
  puts "cell_budget_faults: FAIL, not caught: $missed"
  exit 1
}
puts "cell_budget_faults: pass, the budget failed on all three faults"
