# ==========================================================================
# scan_stitch.tcl : eight scan chains ordered by placement
# ==========================================================================

# The flops are cut into eight bands of equal count from west to east, one
# chain a band. Each band is walked in an even number of columns, up and
# down in turn, so that a chain starts and ends near the south edge where
# its scan pins are. QN feeds the next SI, so every chain inverts.

set stitch_block [ord::get_db_block]
set chain_count  8
set column_width 10.0

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_reset_stage {inst} {
  return [regexp {(^|[./])u_reset[./]} [$inst getName]]
}

set flops {}
foreach inst [$stitch_block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    lappend flops [concat [flop_center $inst] [list $inst]]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops"
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]

  # Columns of equal count, walked north then south
  set band_width [expr {double([lindex $band end 0] - [lindex $band 0 0]) / $dbu}]
  set columns [expr {2 * max(1, round($band_width / (2 * $column_width)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $band [expr {$column * [llength $band] / $columns}] [expr {($column + 1) * [llength $band] / $columns - 1}]]
    if {$column % 2 == 0} {
      set members [lsort -integer -increasing -index 1 $members]
    } else {
      set members [lsort -integer -decreasing -index 1 $members]
    }
    foreach member $members {
      lappend order [lindex $member 2]
    }
  }

  # A chain must not end on a reset pipeline stage: such a flop moves to
  # the head of its chain.
  set moves 0
  while {[is_reset_stage [lindex $order end]] && $moves < [llength $order]} {
    set order [concat [list [lindex $order end]] [lrange $order 0 end-1]]
    incr moves
  }
  if {[is_reset_stage [lindex $order end]]} {
    error "chain $chain holds nothing but reset stages"
  }

  # Stitch
  set scan_in [$stitch_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  set link [$scan_in getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $stitch_block "scan_in_$chain"]
    $scan_in connect $link
  }
  set position 0
  set wire 0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      lassign [flop_center $previous] x0 y0
      lassign [flop_center $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
    [$inst findITerm SI] connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $stitch_block "scan_link_${chain}_$position"]
      $output connect $link
    }
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # The RTL drives scan_out low, through a tie and the buffers that synthesis
  # may add. Each cell of that chain that then drives nothing is removed,
  # since its net keeps the port's name and would drive the port again in
  # the written netlist.
  set tied [$scan_out getNet]
  $scan_out disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} break
    set driver [[lindex $drivers 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] > 1} break
    set next "NULL"
    if {[llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    puts "scan chain $chain: removed [$driver getName] ([[$driver getMaster] getName]) from the old scan_out net"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  $scan_out connect $link

  puts [format "scan chain %d: %d flops, %.0f um between flops, first %s, last %s" $chain [llength $order] \
    [expr {double($wire) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_file
