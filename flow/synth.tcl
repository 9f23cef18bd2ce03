# ==========================================================================
# synth.tcl : Yosys synthesis of the tile to ASAP7 cells
# ==========================================================================

yosys -import
source flow/common.tcl

file mkdir $build_dir
set report_dir $build_dir/reports
file mkdir $report_dir

# --------------------------------------------------------------------------
# Cell views
# --------------------------------------------------------------------------
# Logic maps to LVT at the slow corner. SLVT is left to timing repair, so its
# share starts at zero.
set synth_libs [cell_libs SS L]
set seq_lib    [lindex $synth_libs end]

foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# --------------------------------------------------------------------------
# Elaboration
# --------------------------------------------------------------------------
foreach file $::env(DESIGN_FILES) {
  read_verilog -defer $file
}
if {[info exists ::env(NONMIN_CANDIDATES)] && $::env(NONMIN_CANDIDATES) ne ""} {
  chparam -set NONMIN_CANDIDATES $::env(NONMIN_CANDIDATES) $design_name
}
hierarchy -check -top $design_name

# A register declared keep is a deliberate copy, such as the VC copies of the
# route unit. A keep on the wire does not stop opt_merge from merging equal
# registers, so each flop of such a register gets its own keep.
# The route unit holds 18 such flops: s2_vc and its eight 2-bit copies.
set keep_flop_count 18
yosys proc
set keep_flops {a:keep w:* %i %ci1 t:$_DFF_P_ %i}
simplemap a:keep w:* %i %ci1 {t:$dff} %i
setattr -set keep 1 {*}$keep_flops
select -assert-count $keep_flop_count {*}$keep_flops

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------
# Carry chains take the Kogge-Stone map rather than the platform's full-adder
# cells, and the generic ABC pass is skipped, since the delay mapping below
# replaces it.
synth -top $design_name -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers are named after their outputs, so that equivalence can pair them
splitnets
yosys rename -wire t:*DFF*

# --------------------------------------------------------------------------
# Technology mapping
# --------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel

# Delay mapping with area recovery. The target lies below the 1000 ps period,
# because wires and placement buffers take about a third of the cycle, and a
# target of 1000 ps left the route costs 16 ps short after placement.
set abc_script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -D 700 -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
insbuf -buf $buffer_cell A Y
check -assert -mapped

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args

# Standard-cell area leaves out the macros
set statistics [tee -q -s result.string stat {*}$stat_args $design_name/t:* $design_name/t:fakeram7_* %d]

proc count {pattern} {
  set answer [tee -q -s result.string select -count $::design_name/$pattern]
  regexp {(\d+)} $answer -> number
  return $number
}

set cells   [count t:*]
set buffers [count t:BUF*]
set ties    [count t:TIE*]
regexp {Chip area for (?:top )?module '\\?\w+': ([0-9.]+)} $statistics -> cell_area

# Logic cells leave out buffers and ties
set figures [list \
  cells         $cells \
  logic_cells   [expr {$cells - $buffers - $ties}] \
  buffers       $buffers \
  ties          $ties \
  inverters     [count t:INV*] \
  flops         [count t:DFF*] \
  clock_gates   [count t:ICG*] \
  macros        [count t:fakeram7_*] \
  cell_area_um2 [format %.1f $cell_area]]

set summary [open $report_dir/synth_cells.txt w]
foreach {label value} $figures {
  set line [format "%-14s %10s" $label $value]
  puts $line
  puts $summary $line
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
