# ==========================================================================
# macro_clocks.tcl : clock arrival of each macro against the registers' mean
# ==========================================================================

# An exploration, not a check: placement parasitics, latest arrival over the
# slow and fast corners (the slow one), on a database after the clock tree.
#
# Usage: DB=5_grt.odb openroad -exit -no_init scripts/explore/macro_clocks.tcl

source flow/common.tcl
read_db $::env(DB)
read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set total 0.0; set n 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]; incr n
  }
}
puts [format "register mean %.1f ps (%d)" [expr {$total/$n}] $n]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins "[$inst getName]/clk"]
    puts [format "%-45s %.1f ps  net %s" [$inst getName] [get_property $pin arrival_max_rise] [[[$inst findITerm clk] getNet] getName]]
  }
}
