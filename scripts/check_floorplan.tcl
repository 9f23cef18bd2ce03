# ==========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==========================================================================

source flow/common.tcl

# A design already loaded is checked as it is
if {[[ord::get_db] getChip] eq "NULL"} {
  set database $build_dir/3_place.odb
  if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
  }
  read_db $database
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

set passed 0
set failed 0
set failed_checks {}

proc verdict {name faults} {
  if {[llength $faults] == 0} {
    puts "PASS $name"
    incr ::passed
  } else {
    foreach fault [lrange $faults 0 9] {
      puts "FAIL $name: $fault"
    }
    if {[llength $faults] > 10} {
      puts "FAIL $name: [expr {[llength $faults] - 10}] more"
    }
    incr ::failed
    lappend ::failed_checks $name
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc polygon_um {polygon} {
  set points [$polygon getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [um [$point getX]] [um [$point getY]]]
  }
  if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
  }
  return $corners
}

proc polygon_area {points} {
  set area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($area) / 2}]
}

proc near {a b {tolerance 0.05}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set aspect_ratio    1.5
set notch_width     0.4
set notch_height    0.5
set target_util     53.0
set util_tolerance  1.0
set halo            2.0
set edge_clearance  14.0
set chain_count     8
set channel         20.0

# Pin edges by port prefix: edge and the two layers allowed there
set pin_rules {
  {^lk_(flit|sb|valid)}                     notch_west  {M4 M6}
  {^lk_credit}                              notch_south {M5 M7}
  {^(xb_|clk$|rst_n$|scan_)}                south       {M5 M7}
  {^cg_}                                    west        {M4 M6}
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set faults {}
set die_points [polygon_um [$block getDieAreaPolygon]]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set notch_x [expr {$die_x0 + $width * (1 - $notch_width)}]
set notch_y [expr {$die_y0 + $height * (1 - $notch_height)}]
set expected [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $notch_y] \
                   [list $notch_x $notch_y] [list $notch_x $die_y1] [list $die_x0 $die_y1]]
if {![near [expr {$width / $height}] $aspect_ratio 0.001]} {
  lappend faults "bounding box $width x $height is not 3:2"
}
if {[llength $die_points] != 6} {
  lappend faults "die has [llength $die_points] corners, an L has 6"
}
foreach corner $expected {
  set found 0
  foreach point $die_points {
    if {[near [lindex $point 0] [lindex $corner 0] 0.001] && [near [lindex $point 1] [lindex $corner 1] 0.001]} {
      set found 1
    }
  }
  if {!$found} {
    lappend faults "die has no corner at $corner"
  }
}
verdict "outline is an L with a 3:2 box and a 40% x 50% northeast notch" $faults

set core_points [polygon_um [$block getCoreAreaPolygon]]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_notch_x [expr {$notch_x - ($die_x1 - $core_x1)}]
set core_notch_y [expr {$notch_y - ($die_y1 - $core_y1)}]
set l_area [polygon_area $core_points]
puts [format "outline %.2f x %.2f um, die L %.1f um2, core L %.1f um2" $width $height [polygon_area $die_points] $l_area]

# A point is in the core L when it is in the core box and outside the notch
proc in_core {x y} {
  return [expr {$x >= $::core_x0 - 0.001 && $x <= $::core_x1 + 0.001 &&
                $y >= $::core_y0 - 0.001 && $y <= $::core_y1 + 0.001 &&
                !($x > $::core_notch_x + 0.001 && $y > $::core_notch_y + 0.001)}]
}

proc in_die {x y} {
  return [expr {$x >= $::die_x0 - 0.001 && $x <= $::die_x1 + 0.001 &&
                $y >= $::die_y0 - 0.001 && $y <= $::die_y1 + 0.001 &&
                !($x > $::notch_x + 0.001 && $y > $::notch_y + 0.001)}]
}

# --------------------------------------------------------------------------
# Utilization and keep-outs
# --------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros {}
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {![in_core $x0 $y0] || ![in_core $x1 $y1] || ![in_core $x0 $y1] || ![in_core $x1 $y0]} {
    lappend faults "[$inst getName] at ($x0, $y0) leaves the core L"
  }
}
verdict "every instance is placed inside the core L" $faults

set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "cells %.1f um2, macros %.1f um2, utilization over the L %.1f%%" $cell_area $macro_area $utilization]
set faults {}
if {abs($utilization - $target_util) > $util_tolerance} {
  lappend faults [format "%.1f%% against %.0f%% +- %.0f" $utilization $target_util $util_tolerance]
}
verdict "utilization over the L" $faults

# Macro halos are free of standard cells
set faults {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 &&
        $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001} {
      lappend faults "[$inst getName] within $halo um of [$macro getName]"
    }
  }
}
verdict "macro halos of $halo um hold no cell" $faults

# The notch is closed to routing on every signal layer
set faults {}
set layers {}
for {set level 1} {$level <= 7} {incr level} {
  set layers [dict set layers M$level 0]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  if {[dict exists $layers $layer] && $x0 <= $notch_x + 0.001 && $y0 <= $notch_y + 0.001 &&
      $x1 >= $die_x1 - 0.001 && $y1 >= $die_y1 - 0.001} {
    dict set layers $layer 1
  }
}
dict for {layer covered} $layers {
  if {!$covered} {
    lappend faults "no $layer obstruction over the notch"
  }
}
verdict "routing obstructions over the notch" $faults

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set faults {}
set banks [dict create]
set tables [dict create]
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$macro getPlacementStatus], not fixed"
  }
  if {$master eq "fakeram7_64x256" && [regexp {bank_v([0-3])_(even|odd)} $name -> vc column]} {
    dict set banks $vc $column $macro
  } elseif {$master eq "fakeram7_256x32" && [regexp {group_table} $name]} {
    dict set tables group $macro
  } elseif {$master eq "fakeram7_64x28" && [regexp {local_table} $name]} {
    dict set tables local $macro
  } else {
    lappend faults "unexpected macro $name ($master)"
  }
}
if {[llength $macros] != 10 || [dict size $tables] != 2 || [dict size $banks] != 4} {
  lappend faults "[llength $macros] macros, [dict size $banks] VCs of banks and [dict size $tables] tables"
}
verdict "ten macros: eight banks and two tables" $faults

# Regions: spine east of the congestion strip, VC 3 in the bay under the
# notch, tables at the strip's east side
set spine_x 46.0
set faults {}
dict for {vc pair} $banks {
  if {![dict exists $pair even] || ![dict exists $pair odd]} {
    lappend faults "VC $vc lacks a bank"
    continue
  }
  set even [dict get $pair even]
  set odd  [dict get $pair odd]
  if {[$even getOrient] ne "MY"} {
    lappend faults "[$even getName] is [$even getOrient], even banks are MY"
  }
  if {[$odd getOrient] ne "R0"} {
    lappend faults "[$odd getName] is [$odd getOrient], odd banks are R0"
  }
  lassign [box_um [$even getBBox]] ex0 ey0 ex1 ey1
  lassign [box_um [$odd getBBox]] ox0 oy0 ox1 oy1
  if {![near [expr {$ox0 - $ex1}] $channel] || ![near $ey0 $oy0]} {
    lappend faults "VC $vc banks do not face across a $channel um channel"
  }
  if {$vc < 3} {
    if {![near $ex0 $spine_x] || $ey0 < $core_y0 || $ox1 > $core_notch_x} {
      lappend faults "VC $vc banks are outside the spine"
    }
  } else {
    if {![near $ox1 $core_x1] || ![near $oy1 $core_notch_y] || $ex0 < $core_notch_x} {
      lappend faults "VC 3 banks are not flush in the bay under the notch"
    }
  }
}
set spine_rows [lsort -real -decreasing [lmap vc {0 1 2} {
  if {![dict exists $banks $vc even]} continue
  um [[[dict get $banks $vc even] getBBox] yMax]
}]]
if {[llength $spine_rows] == 3 && !([lindex $spine_rows 0] > [lindex $spine_rows 1] && [lindex $spine_rows 1] > [lindex $spine_rows 2])} {
  lappend faults "spine rows are not VC 0 to 2 from the north"
}
dict for {kind table} $tables {
  if {[$table getOrient] ne "R0"} {
    lappend faults "[$table getName] is [$table getOrient], tables are R0"
  }
  lassign [box_um [$table getBBox]] x0 y0 x1 y1
  if {![near $x1 $spine_x] || $x0 < $core_x0} {
    lappend faults "[$table getName] is not at the east side of the congestion strip"
  }
}
verdict "macro orientation and regions" $faults

# Each macro side is flush with the core edge or at least 14 um from it
proc edge_gaps {x0 y0 x1 y1} {
  set east_edge $::core_x1
  if {$y1 > $::core_notch_y + 0.001} {
    set east_edge $::core_notch_x
  }
  set north_edge $::core_y1
  if {$x1 > $::core_notch_x + 0.001} {
    set north_edge $::core_notch_y
  }
  return [list [expr {$x0 - $::core_x0}] [expr {$y0 - $::core_y0}] \
               [expr {$east_edge - $x1}] [expr {$north_edge - $y1}]]
}
set faults {}
foreach macro $macros {
  foreach gap [edge_gaps {*}[box_um [$macro getBBox]]] side {west south east north} {
    if {$gap > 0.05 && $gap < $edge_clearance} {
      lappend faults [format "%s is %.2f um from the core's %s edge" [$macro getName] $gap $side]
    }
  }
}
verdict "macros flush with the core edge or $edge_clearance um from it" $faults

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_edge {x0 y0 x1 y1} {
  set edges {}
  if {[near $x0 $::die_x0 0.001]} { lappend edges west }
  if {[near $x1 $::die_x1 0.001]} { lappend edges east }
  if {[near $y0 $::die_y0 0.001]} { lappend edges south }
  if {[near $y1 $::die_y1 0.001]} { lappend edges north }
  if {[near $x1 $::notch_x 0.001] && $y0 >= $::notch_y} { lappend edges notch_west }
  if {[near $y1 $::notch_y 0.001] && $x0 >= $::notch_x} { lappend edges notch_south }
  return $edges
}

set faults {}
set order_faults {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend faults "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    set boxes [concat $boxes [$bpin getBoxes]]
  }
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  set rule_edge ""
  foreach {pattern edge layers} $pin_rules {
    if {[regexp $pattern $name]} {
      set rule_edge $edge
      set rule_layers $layers
      break
    }
  }
  if {$rule_edge eq ""} {
    lappend faults "$name has no edge rule"
    continue
  }
  set edges [pin_edge $x0 $y0 $x1 $y1]
  if {$rule_edge ni $edges} {
    lappend faults "$name is on '$edges', its edge is $rule_edge"
  }
  if {$layer ni $rule_layers} {
    lappend faults "$name is on $layer, its edge takes $rule_layers"
  }
  if {![in_die $x0 $y0] || ![in_die $x1 $y1]} {
    lappend faults "$name leaves the die"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
    set along [expr {$rule_edge in {west notch_west} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    dict lappend buses $bus [list $index $along]
  }
}
verdict "pin sides and layers" $faults

# Bits of a bus run in index order along their edge
dict for {bus bits} $buses {
  set previous ""
  foreach bit [lsort -integer -index 0 $bits] {
    lassign $bit index along
    if {$previous ne "" && $along <= $previous} {
      lappend order_faults "$bus\[$index\] is out of bus order"
      break
    }
    set previous $along
  }
}

# Clock below the spine channel, grant beside it
proc pin_center_x {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return -1
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set clock_x [pin_center_x clk]
if {[dict exists $banks 0 even] && [dict exists $banks 0 odd]} {
  set channel_x0 [um [[[dict get $banks 0 even] getBBox] xMax]]
  set channel_x1 [um [[[dict get $banks 0 odd] getBBox] xMin]]
  if {$clock_x < $channel_x0 || $clock_x > $channel_x1} {
    lappend order_faults "clk at x $clock_x is not below the spine channel"
  }
}
for {set vc 0} {$vc < 4} {incr vc} {
  if {abs([pin_center_x "xb_grant\[$vc\]"] - $clock_x) > 5.0} {
    lappend order_faults "xb_grant\[$vc\] is more than 5 um from clk"
  }
}
verdict "bus order, clock and grant pins" $order_faults

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

set faults {}
if {$max_signal_layer ne "M7"} {
  lappend faults "flow routes signals up to $max_signal_layer"
}
if {[scan $min_signal_layer M%d] < 1} {
  lappend faults "flow starts signals on $min_signal_layer"
}
set supply_layers {}
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$type ni {POWER GROUND}} {
        lappend faults "special wire of signal [$net getName] on $layer"
      } else {
        dict set supply_layers $layer 1
      }
    }
  }
}
foreach layer {M1 M2 M5 M6 M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend faults "power grid has nothing on $layer"
  }
}
verdict "signals on M1 to M7, M8 and M9 for power" $faults

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains are traced from each scan_in through SI and QN to scan_out, and
# through any buffer or inverter that repair put on a link.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

proc next_stops {net} {
  set stops {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
        lappend stops [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set faults {}
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend faults "[$inst getName] ($master) is not a scan flop"
  }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend faults "chain $chain splits or stops after $length flops ([llength $stops] successors)"
      break
    }
    set stop [lindex $stops 0]
    if {[string match "scan_out*" $stop]} {
      if {$stop ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on $stop"
      }
      break
    }
    set name [$stop getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      lappend faults "chain $chain reaches $name twice or outside the flop set"
      break
    }
    dict set flops $name 1
    incr length
    set last $stop
    set net [[$stop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at $name with QN open"
      break
    }
  }
  lappend lengths $length
  if {$last ne "" && [regexp {(^|[./])u_reset[./]} [$last getName]]} {
    lappend faults "chain $chain ends on reset stage [$last getName]"
  }
}
set missing [llength [lmap {name used} $flops { if {$used} continue; set name }]]
if {$missing} {
  lappend faults "$missing scan flops are on no chain"
}
if {[llength $lengths] == $chain_count &&
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths are not balanced"
}
puts "scan chains: [llength $lengths] of lengths $lengths"
verdict "$chain_count balanced scan chains through every flop" $faults

# Every scan enable is driven from the scan_en port
set faults {}
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
dict for {name used} $flops {
  set net [[[$block findInst $name] findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
    lappend faults "$name SE is not on scan_en"
  }
}
verdict "every SE on scan_en" $faults

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed && ![info exists check_keeps_session]} {
  exit 1
}
