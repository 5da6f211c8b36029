# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, with SE
# on scan_en. SI stays open until the chains are stitched after global
# placement. scan_replace fails on this kit, so the swap is done in odb.
# Synchronizer flops stay plain and off the chains. They are found as the
# flops whose parent instance is one of the kept synchronizer modules.

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer instances in the synthesized netlist
set ::sync_instances {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
foreach line [split [read $netlist] "\n"] {
  if { [regexp {^\s*\\?(\S*aft_(?:reset_)?sync\S*)\s+\\?(\S+)\s*\($} $line -> module instance] } {
    lappend ::sync_instances [string map {\\ ""} $instance]
  }
}
close $netlist

proc in_synchronizer { name } {

  set path [split [string map {\\ ""} $name] "/"]
  if { [llength $path] < 2 } {
    return 0
  }
  return [expr { [lsearch -exact $::sync_instances [lindex $path end-1]] >= 0 }]
}

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 921 "[$block getName] has no scan_en port."
}
set scan_en [$scan_en_port getNet]

# Flops to swap
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    continue
  }
  if { [in_synchronizer [$inst getName]] } {
    incr kept
    continue
  }
  lappend swaps [list $inst "SDFHx${drive}_ASAP7_75t_$vt"]
}

foreach swap $swaps {
  lassign $swap flop scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 922 "No master $scan_master_name in the libraries."
  }
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}

# Clock gates: test enable on scan_en, also where synthesis tied it low
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  if { [$enable getNet] != $scan_en } {
    $enable disconnect
    $enable connect $scan_en
    incr gates
  }
}

utl::info FLW 923 "Swapped [llength $swaps] flops to SDFH; $kept synchronizer flops kept off the chains; $gates clock gate enables joined to scan_en."
