# Scan enable: SE of every scan flop and clock gate on scan_en
# Synthesis tied the scan flops' SE low for gate-level runs of its netlist, and
# may have tied a clock gate's.
set block [ord::get_db_block]
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 921 "[$block getName] has no scan_en port."
}
set scan_en [$scan_en_port getNet]

source [file join [file dirname [info script]] scan_ties.tcl]

set flops 0
set ties 0
set gates 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr flops
  } elseif { [string match ICG* $master] } {
    incr gates
  } else {
    if { [string match DFFHQN* $master] } {
      incr plain
    }
    continue
  }
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if { $old != $scan_en } {
    $enable disconnect
    $enable connect $scan_en
    incr ties [drop_idle_tie $old]
  }
}
utl::info FLW 923 "scan_en drives $flops scan flops and $gates clock gates; $plain synchronizer flops stay off the chains."
utl::info FLW 924 "$ties tie cells of the synthesized SE pins removed."
