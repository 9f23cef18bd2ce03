# ==========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==========================================================================

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and Vt. Both have
# only QN and the same polarity, so D, CLK and QN keep their nets. SE goes to
# the scan_en port, and SI is left open until the chains are stitched.

set scan_block   [ord::get_db_block]
set scan_enable  [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

set swapped [dict create]
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set twin [[ord::get_db] findMaster "SDF${edge}x${drive}_${suffix}"]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> [$twin getName]"
}

# Every register must be a scan flop now
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    error "register [$inst getName] ([$master getName]) has no scan twin"
  }
}
dict for {swap count} $swapped {
  puts "scan swap: $count x $swap"
}
