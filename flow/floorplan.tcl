# ==========================================================================
# floorplan.tcl : L outline, macros, pins, taps and scan flops
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_lefs
read_libs slow
read_verilog $build_dir/synth.v
link_design $design_name

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The bounding box is 3:2 and the northeast notch takes 40% of the width and
# 50% of the height. An even row count puts every corner of the L on the
# site grid (0.054 x 0.27 um).
set row_count  696
set row_height 0.27
set height     [expr {$row_count * $row_height}]
set width      [expr {$height * 1.5}]
set notch_x    [expr {$width * 0.6}]
set notch_y    [expr {$height * 0.5}]

# The core stays 0.54 um (two rows) inside the die, so that no rail or
# strap reaches the die edge and becomes a block pin there.
proc l_shape {inset} {
  set low_x  $inset
  set low_y  $inset
  set high_x [expr {$::width - $inset}]
  set high_y [expr {$::height - $inset}]
  set step_x [expr {$::notch_x - $inset}]
  set step_y [expr {$::notch_y - $inset}]
  return [list $low_x $low_y  $high_x $low_y  $high_x $step_y  $step_x $step_y  $step_x $high_y  $low_x $high_y]
}
set core_margin 0.54
initialize_floorplan -site $site_name -die_area [l_shape 0] -core_area [l_shape $core_margin]
source $tracks_script

# The notch belongs to the link layer. Rows already stop at its edges, and
# these obstructions keep the routers out of it as well.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $notch_x] [um $notch_y] [um $width] [um $height]
}
odb::dbBlockage_create $block [um $notch_x] [um $notch_y] [um $width] [um $height]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Every macro pin is on M4 at the macro's left edge. A macro is moved down
# until its pins sit on M4 tracks, which keeps a flush edge within 48 nm.
set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_tracks getGridY] 0]
set m4_step   [expr {[lindex [$m4_tracks getGridY] 1] - $m4_origin}]

proc place_on_track {inst x y orient} {
  set pin [[[$inst getMaster] findMTerm clk] getBBox]
  set pin_offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set pin_y [expr {[um $y] + $pin_offset - $::m4_origin}]
  set y_db [expr {$pin_y - $pin_y % $::m4_step - $pin_offset + $::m4_origin}]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list $x [expr {double($y_db) / $::dbu}]]
}

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

lassign [macro_size fakeram7_64x256] bank_w bank_h

# Banks of VC 0 to 2 form the spine east of the congestion strip, one VC per
# row from the north edge down. VC 3 sits in the southeast bay under the
# notch. Each pair faces its own channel: even banks are mirrored (MY) so
# that their pins look east, odd banks keep R0 and look west.
set spine_x   46.0
set channel   20.0
set row_gap   14.0
set top_y     [expr {$height - $core_margin - $bank_h}]
set bay_y     [expr {$notch_y - $core_margin - $bank_h}]
set bay_x     [expr {$width - $core_margin - 2 * $bank_w - $channel}]

set bank_count 0
foreach inst [find_macros fakeram7_64x256 {bank_v[0-3]_(even|odd)}] {
  regexp {bank_v([0-3])_(even|odd)} [$inst getName] -> vc column
  if {$vc < 3} {
    set x $spine_x
    set y [expr {$top_y - $vc * ($bank_h + $row_gap)}]
  } else {
    set x $bay_x
    set y $bay_y
  }
  if {$column eq "even"} {
    set orient MY
  } else {
    set orient R0
    set x [expr {$x + $bank_w + $channel}]
  }
  place_on_track $inst $x $y $orient
  incr bank_count
}
if {$bank_count != 8} {
  error "found $bank_count of 8 flit banks"
}

# Both tables sit at the east side of the congestion strip, beside the VC 1
# banks, with their pins facing the route logic in the strip.
lassign [macro_size fakeram7_256x32] group_w group_h
lassign [macro_size fakeram7_64x28] local_w local_h
set table_y [expr {$top_y - $bank_h - $row_gap}]

set group_table [find_macros fakeram7_256x32 {group_table}]
set local_table [find_macros fakeram7_64x28 {local_table}]
if {[llength $group_table] != 1 || [llength $local_table] != 1} {
  error "expected one group table and one local table"
}
place_on_track $group_table [expr {$spine_x - $group_w}] $table_y R0

# The local table stands ten rows below the group table. Abutted, a wire to
# the group table's lowest pin broke M4 spacing to the local table's edge.
# At eight rows its 6 um of height met only one VSS M6 strap, and its straps
# dropped 5.7% in the sign-off run of the first final layout; ten rows put
# two straps of each supply across it.
set table_gap [expr {10 * $row_height}]
place_on_track $local_table [expr {$spine_x - $local_w}] [expr {$table_y - $table_gap - $local_h}] R0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Vertical edges carry pins on M4 and M6, horizontal edges on M5 and M7.
# Neighbouring bits alternate between the two layers, and every pin centre
# is on a track of its layer.
set pin_depth 0.5

proc bus_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] eq $name} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index $bterm]
    }
  }
  if {$bits eq {}} {
    error "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc snap_to_track {layer position vertical_edge} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$vertical_edge} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  return [expr {$origin + round(([um $position] - $origin) / double($step)) * $step}]
}

proc place_edge_pins {ports axis edge inward from to layers} {
  set bterms {}
  foreach port $ports {
    set bterms [concat $bterms [bus_bits $port]]
  }
  set count [llength $bterms]
  set pitch [expr {($to - $from) / double($count)}]
  set depth [um $::pin_depth]
  set edge_db [um $edge]
  set index 0
  foreach bterm $bterms {
    set layer [lindex $layers [expr {$index % 2}]]
    set half [expr {[[$::tech findLayer $layer] getWidth] / 2}]
    set center [snap_to_track $layer [expr {$from + ($index + 0.5) * $pitch}] [expr {$axis eq "x"}]]
    set inner [expr {$edge_db + $inward * $depth}]
    set low  [expr {min($edge_db, $inner)}]
    set high [expr {max($edge_db, $inner)}]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    if {$axis eq "x"} {
      odb::dbBox_create $bpin [$::tech findLayer $layer] $low [expr {$center - $half}] $high [expr {$center + $half}]
    } else {
      odb::dbBox_create $bpin [$::tech findLayer $layer] [expr {$center - $half}] $low [expr {$center + $half}] $high
    }
    $bpin setPlacementStatus FIRM
    incr index
  }
  return $count
}

# Flit input on the notch's west edge, beside the input register
place_edge_pins {lk_flit lk_sb lk_valid} x $notch_x -1 [expr {$notch_y + 1.0}] [expr {$height - 1.0}] {M4 M6}

# Credits on the notch's south edge, clear of the VC 3 banks below it
place_edge_pins {lk_credit} y $notch_y -1 [expr {$notch_x + 1.0}] [expr {$notch_x + 5.0}] {M5 M7}

# Congestion broadcast along the west edge
place_edge_pins {cg_data cg_slot cg_valid} x 0 1 2.0 [expr {$height - 2.0}] {M4 M6}

# Clock below the spine channel with the grant beside it, so that the grant
# reaches every bank ce within about 200 um. Reset and scan stand west of
# the clock, away from the output strip.
set clock_x [expr {$spine_x + $bank_w + $channel / 2}]
place_edge_pins {clk} y 0 1 [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}] {M5 M7}
place_edge_pins {xb_grant} y 0 1 [expr {$clock_x + 2.0}] [expr {$clock_x + 4.0}] {M5 M7}
place_edge_pins {rst_n} y 0 1 [expr {$clock_x - 3.0}] [expr {$clock_x - 2.0}] {M5 M7}
place_edge_pins {scan_in scan_out scan_en} y 0 1 [expr {$clock_x - 20.0}] [expr {$clock_x - 4.0}] {M5 M7}

# Crossbar outputs under the output strip, east of the spine
set strip_x [expr {$spine_x + 2 * $bank_w + $channel}]
place_edge_pins {xb_flit xb_sb xb_valid xb_req xb_req_route xb_req_tail} y 0 1 \
  [expr {$strip_x + 1.0}] [expr {$width - 1.0}] {M5 M7}

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} continue
  $bterm getName
}]
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# Rows keep 2 um from every macro. With a tap every 25 um of a row and one
# at each row end, every cell is within 30 um of a tap, short rows included.
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

write_db $build_dir/1_floorplan.odb
