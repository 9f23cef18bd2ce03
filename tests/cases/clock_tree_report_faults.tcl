# ==========================================================================
# clock_tree_report_faults.tcl : clock report against a weakened tree buffer
# ==========================================================================

# The tree buffer with the largest fanout is swapped for BUFx2, and the
# clock report must then fail at the slow corner with a pin of that
# buffer's net among its worst pins. A missing SPEF must fail as well. The
# script exits 0 only when both are caught.

source flow/common.tcl

set database $build_dir/final.odb
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
  set database $::env(CLOCK_DB)
}
set fault_dir $build_dir/faults
file mkdir $fault_dir
read_db $database
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Weak tree buffer
# --------------------------------------------------------------------------

set weakest ""
set fanout 0
foreach inst [$block getInsts] {
  if {![string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[llength [$net getITerms]] > $fanout} {
    set fanout [llength [$net getITerms]]
    set weakest $inst
  }
}
if {$weakest eq ""} {
  puts "clock_tree_report_faults: FAIL, no clock tree buffer in $database"
  exit 1
}
set buffer_name [$weakest getName]
set buffer_pins {}
foreach iterm [[[$weakest findITerm Y] getNet] getITerms] {
  lappend buffer_pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
$weakest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
write_db $fault_dir/clock_weak_buffer.odb
puts "clock_tree_report_faults: $buffer_name, driving [expr {$fanout - 1}] pins, swapped for BUFx2"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

set ::env(BUILD_DIR) $fault_dir
set ::env(CLOCK_CORNER) slow
set ::env(CLOCK_MODE) func
set missed {}

set ::env(CLOCK_DB) $fault_dir/clock_weak_buffer.odb
set status [catch {exec openroad -exit -no_init scripts/clock_tree_report.tcl 2>@1} output]
set named 0
foreach line [split $output \n] {
  if {[string match "clock_tree slow func:   *" $line] && [lindex $line end] in $buffer_pins} {
    incr named
  }
}
puts [join [lsearch -all -inline -glob [split $output \n] "clock_tree slow func:*"] \n]
if {!$status || !$named} {
  lappend missed "weak tree buffer"
}

set ::env(CLOCK_DB) $database
set ::env(SPEF_SS) $fault_dir/missing.spef
set status [catch {exec openroad -exit -no_init scripts/clock_tree_report.tcl 2>@1} output]
puts [join [lsearch -all -inline -glob [split $output \n] "clock_tree slow func:*"] \n]
if {!$status || ![string match "*no SPEF*" $output]} {
  lappend missed "missing SPEF"
}

if {[llength $missed]} {
  puts "clock_tree_report_faults: FAIL, not caught: [join $missed {, }]"
  exit 1
}
puts "clock_tree_report_faults: pass, the report failed on both faults"
