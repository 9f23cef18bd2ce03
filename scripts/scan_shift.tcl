# ==========================================================================
# scan_shift.tcl : netlist and traced chains for shift simulation
# ==========================================================================

set build_dir    [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/ipu"}]
set scan_db      [expr {[info exists env(SCAN_DB)] && $env(SCAN_DB) ne "" ? $env(SCAN_DB) : "$build_dir/3_place.odb"}]
set scan_dir     $build_dir/scan
set chain_count  8

if {![file exists $scan_db]} {
  error "no database $scan_db"
}
file mkdir $scan_dir
read_db $scan_db
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Netlist and its masters
# --------------------------------------------------------------------------

# Taps and fill have no signal pins and no model, so they are left out.
set masters [dict create]
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $masters [$master getName]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical_only [$master getName]
  } else {
    dict set masters [$master getName] 1
  }
}
write_verilog -remove_cells $physical_only $scan_dir/ipu_scan.v

set master_file [open $scan_dir/masters.txt w]
foreach name [lsort [dict keys $masters]] {
  puts $master_file $name
}
close $master_file

# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

# Repair buffers and inverters may sit on a link, so a net is followed
# through them. Loads that end in functional logic or in functional ports
# are dropped.
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set step [expr {[string match INV* $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $loads
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr flop_total
  }
}

set order_file [open $scan_dir/chain_order.txt w]
puts $order_file "# chain position instance"
set lengths {}
set parities {}
set traced [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$scan_in getNet]
  set source "scan_in\[$chain\]"
  set length 0
  set inversions 0

  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] == 0} {
      error "chain $chain: $source reaches no scan input and no scan_out"
    }
    if {[llength $loads] > 1} {
      set names {}
      foreach load $loads {
        lappend names [expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}]
      }
      error "chain $chain: $source drives [llength $loads] scan inputs ([join $names {, }])"
    }
    lassign [lindex $loads 0] kind object link_inversions
    incr inversions $link_inversions

    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $object"
      }
      break
    }

    set name [$object getName]
    if {[dict exists $traced $name]} {
      error "chain $chain: $name is reached twice, already in chain [dict get $traced $name]"
    }
    dict set traced $name $chain
    puts $order_file "$chain $length $name"
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: QN of $name is unconnected"
    }
    set source $name
  }

  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
  puts [format "scan trace: chain %d, %d flops, %d inversions" $chain $length $inversions]
}
close $order_file

if {[dict size $traced] != $flop_total} {
  error "[expr {$flop_total - [dict size $traced]}] of $flop_total scan flops are in no chain"
}
puts "scan trace: $flop_total scan flops in $chain_count chains"

# --------------------------------------------------------------------------
# Chain table for the testbench
# --------------------------------------------------------------------------

set header [open $scan_dir/scan_chains.svh w]
puts $header "localparam int CHAIN_COUNT = $chain_count;"
puts $header "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $parities {, }]};"
close $header
