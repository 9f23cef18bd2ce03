# ==========================================================================
# cell_budget.tcl : SLVT share, hold buffer area and utilization
# ==========================================================================

source flow/common.tcl

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

set slvt_limit_pct   32.0
set hold_limit_pct   8.0
set target_util_pct  53.0

# Utilization is held to the target only when a tolerance in points is
# given. The target applies to the placed database at RTL freeze, so the
# final database is only reported.
set util_tolerance ""
if {[info exists ::env(UTIL_TOLERANCE)] && $::env(UTIL_TOLERANCE) ne ""} {
  set util_tolerance $::env(UTIL_TOLERANCE)
}

# A design already loaded is measured as it is
if {[[ord::get_db] getChip] eq "NULL"} {
  set database $build_dir/final.odb
  if {[info exists ::env(BUDGET_DB)] && $::env(BUDGET_DB) ne ""} {
    set database $::env(BUDGET_DB)
  }
  if {![file exists $database]} {
    puts "cell_budget: FAIL, no database $database"
    exit 1
  }
  read_db $database
  puts "cell_budget: database $database"
}

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Cell counts and areas
# --------------------------------------------------------------------------

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_count 0
set cell_area  0.0
set slvt_count 0
set slvt_area  0.0
set tap_area   0.0
set fill_count 0
set macro_area 0.0
set hold_count 0
set hold_area  0.0
set delay_count 0
set delay_area  0.0

# OpenROAD names every buffer that repair_timing -hold inserts hold<N>.
# Instances of the netlist never take that form, because synthesis names
# them after their registers or with Yosys's $ and _ forms.
set hold_pattern {^hold[0-9]+$}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch -- [$master getType] {
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    CORE_SPACER - CORE_ANTENNACELL - ENDCAP - ENDCAP_PRE - ENDCAP_POST {
      incr fill_count
      continue
    }
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[lsearch -exact $delay_cells [regsub {_ASAP7_75t_S?L$} $name _ASAP7_75t_L]] >= 0} {
    incr delay_count
    set delay_area [expr {$delay_area + $area}]
  }
}

# The L's area is that of the core polygon, so the notch does not count
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set area 0.0
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set area [expr {$area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  expr {abs($area) / 2.0 / $::dbu / $::dbu}
}
set core_area [polygon_area [$block getCoreAreaPolygon]]

puts [format "cell_budget: %d standard cells, %.1f um2 (fill and decap left out: %d)" \
  $cell_count $cell_area $fill_count]
puts [format "cell_budget: taps %.1f um2, macros %.1f um2, core L %.1f um2" $tap_area $macro_area $core_area]
puts [format "cell_budget: delay cells (HB1 to HB4) %d, %.1f um2" $delay_count $delay_area]

if {$cell_count == 0 || $core_area <= 0.0} {
  puts "cell_budget: FAIL, no standard cells or no core area"
  exit 1
}

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

set failed {}

proc verdict {key pass figure} {
  if {$pass} {
    set word PASS
  } else {
    set word FAIL
    lappend ::failed $key
  }
  puts [format "cell_budget: %-18s %-4s  %s" $key $word $figure]
}

set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
verdict slvt_share [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "%.2f%% of cells (%d of %d), %.2f%% of area, limit %.0f%%" \
    $slvt_pct $slvt_count $cell_count [expr {100.0 * $slvt_area / $cell_area}] $slvt_limit_pct]

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffer_area [expr {$hold_pct < $hold_limit_pct}] \
  [format "%.2f%% of cell area (%d buffers, %.1f um2), limit under %.0f%%" \
    $hold_pct $hold_count $hold_area $hold_limit_pct]

set util_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
if {$util_tolerance eq ""} {
  puts [format "cell_budget: %-18s %-4s  %.2f%% over the L, reported only" utilization info $util_pct]
} else {
  verdict utilization [expr {abs($util_pct - $target_util_pct) <= $util_tolerance}] \
    [format "%.2f%% over the L, target %.0f%% +- %s" $util_pct $target_util_pct $util_tolerance]
}

if {[llength $failed]} {
  puts "cell_budget: FAIL [join $failed {, }]"
  if {![info exists budget_keeps_session]} {
    exit 1
  }
} else {
  puts "cell_budget: pass"
}
