# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. Both store the inverse of D
# on QN, so the function is unchanged. The asynchronous-clear flops of rfc_reset_sync and
# rfc_port_release have no scan twin and stay off the chains.

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en net not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive threshold]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # The SDFH has two more pins, so the flop is made anew under its own name.
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp \
  [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFH?Q}]]
puts "Scan swap: $swapped flops to SDFH, $left other flops left"
