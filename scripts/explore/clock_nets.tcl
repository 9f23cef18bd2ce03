# ==========================================================================
# clock_nets.tcl : clock nets with slow pins on a routed layout
# ==========================================================================

# An exploration, not a check. Every clock net with an input pin over
# LIMIT ps (65 by default) at SS is printed with its worst pin, its
# driver's own slew, its load count and the farthest load's distance.
#
# Usage: DB=final.odb SPEF=ipu_ss.spef openroad -exit -no_init scripts/explore/clock_nets.tcl

source flow/common.tcl

set limit 65.0
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}

read_db $::env(DB)
read_libs [list slow]
source $rc_script
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
  }
  if {$worst < $limit} continue

  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] driver_x driver_y
  set driver_slew [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] slew_max]
  set farthest 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  puts [format "clock_nets: %6.1f ps at %s, net %s, driver %s (%s) %.1f ps, %d loads, farthest %.1f um" \
    $worst $worst_pin [$net getName] [$driver_inst getName] [[$driver_inst getMaster] getName] $driver_slew \
    [expr {[llength [$net getITerms]] - 1}] [expr {$farthest / 1000.0}]]
}
