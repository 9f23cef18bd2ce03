# ==========================================================================
# hold_chains.tcl : what the hold buffers of a database lead to
# ==========================================================================

# An exploration, not a check. Each buffer named hold<N> (the names that
# repair_timing -hold gives) is sorted by the pins that its chain of hold
# buffers reaches: an SRAM input, a scan input (SI), a data input (D), or
# another cell's input. It also counts the chain heads by the driver that
# feeds them, with bus indices folded.
#
# Usage: DB=final.odb openroad -exit -no_init scripts/explore/hold_chains.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set hold_pattern {^hold[0-9]+$}

proc chain_ends {net depth} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $::hold_pattern [$inst getName]] && $depth < 40} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend ends {*}[chain_ends $output [expr {$depth + 1}]]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend ends macro
    } else {
      switch -- [[$iterm getMTerm] getName] {
        SI {lappend ends scan_in}
        D {lappend ends data}
        default {lappend ends logic}
      }
    }
  }
  return $ends
}

set kinds [dict create]
set areas [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set kind [join [lsort -unique [chain_ends [[$inst findITerm Y] getNet] 0]] +]
  dict incr kinds $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]

  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    dict incr heads "port"
  } elseif {![regexp $hold_pattern [[$driver getInst] getName]]} {
    set name [[$driver getInst] getName]
    regsub -all {\[[0-9]+\]} $name {[]} name
    regsub -all {[0-9]+} $name {N} name
    dict incr heads "[[[$driver getInst] getMaster] getName] $name"
  }
}

dict for {kind count} $kinds {
  puts [format "hold_chains: %-24s %6d buffers %8.1f um2" $kind $count [dict get $areas $kind]]
}
set ranked {}
dict for {head count} $heads {
  lappend ranked [list $count $head]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 9] {
  puts [format "hold_chains: head %6d  %s" {*}$entry]
}
