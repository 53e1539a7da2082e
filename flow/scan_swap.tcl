# ==============================================================================
# scan_swap.tcl
# Scan flip-flops in place of the plain ones
# ==============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same
# name, with its scan enable on scan_en. Reset synchronizers are never scanned:
# the port copies have an asynchronous clear and no scan twin, and the domain
# copies are plain flops kept out by name.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_*rst_sync.*} $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "No scan twin for [[$inst getMaster] getName]."
  }

  $inst rename ${name}.plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 904 "Swapped $swapped flip-flops for scan flip-flops."
