# Scan replacement: every flop becomes a muxed-D scan flop
# scan_replace crashes on ASAP7, so the swap is done here in odb. SDFHx* has
# the flop's D, CLK and QN and adds SE and SI. SE goes to scan_en now and SI
# stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_name SDFHx${drive}_ASAP7_75t_$flavor
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan flop $scan_name for [$inst getName]."
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [string match SDFH* [$master getName]]} {
    continue
  }
  if {[$master isSequential]} {
    utl::warn FLW 922 "Register [$inst getName] ([$master getName]) has no scan flop."
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 923 "$plain registers are left without scan."
}
utl::info FLW 924 "Scan replacement: $swapped flops swapped to SDFH."
