# ==========================================================================
# clock_repair.tcl : clock slew on the routed tree
# ==========================================================================

# The clock limit is 80 ps at every pin of the tree, at every corner. The
# tree is built on placement estimates with clock wires on M5, and three of
# its nets came out over the limit once routed and extracted (final layout
# of 39e789e, run signoff-pass): a leaf net whose route to a clock gate went
# round a bank on M4 (56 um apart, 118 um of wire, 106.9 ps at SS), and two
# nets of 7 and 11 clock buffer inputs (95.4 and 101.6 ps), loaded beyond
# what one BUFx12 drives within the limit. The tree builder and the long-wire
# repair of the tree stage read them at 58 to 64 ps.
#
# This stage reads the routed tile with its extracted parasitics, and every
# net of the tree with a pin over the target gets a second driver: a copy of
# its buffer beside it, on the same input net, takes the half of the loads
# that lies farther away. The nets changed lose their wires and are routed
# again on M5 to M7, so that a clock route crosses a bank on M6 above the
# bank's M1 to M4 blockage rather than going round it on M4. Both halves
# keep the stage count, so the arrivals below stay balanced.

source [file join [file dirname [info script]] common.tcl]

foreach name {CLOCK_REPAIR_DB CLOCK_REPAIR_SPEF CLOCK_REPAIR_OUT} {
  if {![info exists ::env($name)]} {
    error "clock_repair.tcl: $name is not set"
  }
}

# Target at SS, below the 80 ps limit, for the change of the routes
set clock_slew_target 70.0
set clock_min_layer   M5

read_db $::env(CLOCK_REPAIR_DB)
read_libs {slow}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script
apply_dont_use
read_spef $::env(CLOCK_REPAIR_SPEF)

set block [ord::get_db_block]
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Nets of the tree over the target
# --------------------------------------------------------------------------

proc is_number {value} {
  expr {[string is double -strict $value] && $value > -1e20 && $value < 1e20}
}

# Nets from the clk port through buffers, inverters and clock gates
proc tree_nets {} {
  global block
  set root [$block findBTerm clk]
  if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    error "clock_repair.tcl: no clk port or no net on it"
  }
  set nets {}
  set seen [dict create]
  set pending [list [$root getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set through [expr {[regexp {^(BUF|INV|CKINV|HB)} $master_name] ||
                         ([string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK")}]
      if {!$through} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Worst slew over the input pins of a net, with its pin
proc worst_load_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {![is_number $slew]} {
      error "clock_repair.tcl: no slew at $pin_name"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
  }
  list $worst $worst_pin
}

set tree [tree_nets]
set over {}
foreach net $tree {
  lassign [worst_load_slew $net] slew pin_name
  if {$slew > $clock_slew_target} {
    lappend over [list $net $slew $pin_name]
  }
}
puts [format "clock repair: %d nets in the tree, %d with a pin over %.0f ps at SS" \
  [llength $tree] [llength $over] $clock_slew_target]

# --------------------------------------------------------------------------
# A second driver for each net over the target
# --------------------------------------------------------------------------

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Mean distance of pins from a point
proc distance_to {iterms x0 y0} {
  set sum 0.0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    set sum [expr {$sum + abs($x - $x0) + abs($y - $y0)}]
  }
  expr {$sum / [llength $iterms]}
}

set reroute [dict create]
set split_index 0
set new_cells {}
foreach entry $over {
  lassign $entry net slew pin_name
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driver_master [expr {$driver eq "NULL" ? "" : [[$driver getInst] getMaster]}]
  if {$driver_master eq "" || ![string match BUF* [$driver_master getName]] || [llength $loads] < 2} {
    puts [format "clock repair: %s %.1f ps at %s, driver not a buffer or one load, routed again only" \
      [$net getName] $slew $pin_name]
    dict set reroute [$net getName] 1
    continue
  }
  set driver_inst [$driver getInst]
  lassign [iterm_point $driver] driver_x driver_y

  # Split along the longer side of the loads' box, at the median
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_point $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low_half [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high_half [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  if {[distance_to $low_half $driver_x $driver_y] > [distance_to $high_half $driver_x $driver_y]} {
    set moved $low_half
  } else {
    set moved $high_half
  }

  # The copy of the driver beside it, on the driver's input net
  set input_net [[$driver_inst findITerm A] getNet]
  while {[$block findInst clkbuf_split_$split_index] ne "NULL" || [$block findNet clknet_split_$split_index] ne "NULL"} {
    incr split_index
  }
  set copy [odb::dbInst_create $block $driver_master clkbuf_split_$split_index]
  lassign [$driver_inst getLocation] location_x location_y
  $copy setLocation $location_x $location_y
  $copy setOrient [$driver_inst getOrient]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block clknet_split_$split_index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend new_cells $copy
  foreach changed [list $input_net $net $copy_net] {
    dict set reroute [$changed getName] 1
  }
  puts [format "clock repair: %s %.1f ps at %s, %d of %d loads to %s" \
    [$net getName] $slew $pin_name [llength $moved] [llength $loads] [$copy getName]]
  incr split_index
}

# --------------------------------------------------------------------------
# Placement of the new drivers
# --------------------------------------------------------------------------

if {[llength $new_cells] > 0} {
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap inst $new_cells {get_cells [$inst getName]}] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "clock repair: %s placed at (%.3f, %.3f)" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

set drc_report $build_dir/reports/clock_repair_drc.rpt
file delete $drc_report
if {[dict size $reroute] > 0} {
  set destroyed 0
  foreach net_name [dict keys $reroute] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  # The tree's double-spacing rule is taken off every net, as in the
  # post-route repair (see finish.tcl)
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  puts "clock repair: [dict size $reroute] nets to route again on $clock_min_layer to $max_signal_layer, $destroyed wires removed"
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/clock_repair_congestion.rpt
  set_thread_count $::env(THREADS)
  # As in the route stage, 24 passes: the markers left there stay to the
  # post-route repair, which routes their nets again (in run signoff-empty
  # this route spent passes 4 to 63, about 5 min, on the route stage's 2)
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1
  if {![design_is_routed]} {
    error "clock_repair.tcl: unrouted nets remain"
  }
} else {
  puts "clock repair: no net over the target, the routed wires stay"
  # The router's last violations stay those of the route stage
  file copy $build_dir/reports/route_drc.rpt $drc_report
}

write_db $::env(CLOCK_REPAIR_OUT)
