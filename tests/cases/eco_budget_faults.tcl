# ==========================================================================
# eco_budget_faults.tcl : ECO budget against bad inputs and a slow net
# ==========================================================================

# The budget is a report, so it fails only when it cannot run: on a
# missing database or SPEF. A data buffer swapped for the weakest delay
# cell must show its net among the slow nets. The script exits 0 only when
# all three are seen.

source flow/common.tcl

set database $build_dir/final.odb
if {[info exists ::env(ECO_DB)] && $::env(ECO_DB) ne ""} {
  set database $::env(ECO_DB)
}
set fault_dir $build_dir/faults
file mkdir $fault_dir
set ::env(BUILD_DIR) $fault_dir
set missed {}

# --------------------------------------------------------------------------
# Inputs that are missing
# --------------------------------------------------------------------------

set ::env(ECO_DB) $fault_dir/missing.odb
set status [catch {exec openroad -exit -no_init scripts/eco_budget.tcl 2>@1} output]
puts [join [lsearch -all -inline -glob [split $output \n] "eco_budget*"] \n]
if {!$status || ![string match "*FAIL, no database*" $output]} {
  lappend missed "missing database"
}

set ::env(ECO_DB) $database
set ::env(SPEF_SS) $fault_dir/missing.spef
set ::env(SPEF_FF) $fault_dir/missing.spef
set status [catch {exec openroad -exit -no_init scripts/eco_budget.tcl 2>@1} output]
puts [join [lsearch -all -inline -glob [split $output \n] "eco_budget*"] \n]
if {!$status || ![string match "*FAIL, no result*" $output]} {
  lappend missed "missing SPEF"
}
unset ::env(SPEF_SS) ::env(SPEF_FF)

# --------------------------------------------------------------------------
# Slow data net
# --------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set chosen ""
foreach inst [$block getInsts] {
  if {![string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp {^[A-Za-z0-9_]+$} [$net getName]]} continue
  if {[llength [$net getITerms]] >= 6} {
    set chosen $inst
    break
  }
}
if {$chosen eq ""} {
  puts "eco_budget_faults: FAIL, no data buffer with a fanout of 5 in $database"
  exit 1
}
set net_name [[[$chosen findITerm Y] getNet] getName]
$chosen swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
write_db $fault_dir/eco_slow_net.odb
puts "eco_budget_faults: [$chosen getName] on net $net_name swapped for HB1xp67"

set ::env(ECO_DB) $fault_dir/eco_slow_net.odb
set ::env(ECO_CORNER) slow
set ::env(ECO_MODE) func
set status [catch {exec openroad -exit -no_init scripts/eco_budget.tcl 2>@1} output]
puts [join [lsearch -all -inline -glob [split $output \n] "eco_budget*"] \n]
set listed 0
if {!$status && [file exists $fault_dir/eco_budget/slew_slow_func.txt]} {
  set channel [open $fault_dir/eco_budget/slew_slow_func.txt]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq $net_name} {
      set listed 1
      puts "eco_budget_faults: listed $line"
    }
  }
  close $channel
}
if {!$listed} {
  lappend missed "slow data net"
}

if {[llength $missed]} {
  puts "eco_budget_faults: FAIL, not caught: [join $missed {, }]"
  exit 1
}
puts "eco_budget_faults: pass, the budget caught all three"
