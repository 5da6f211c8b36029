# Scan enable: SE of every scan flop and clock gate on scan_en
# Synthesis left the scan flops' SE open and may have tied a clock gate's.
set block [ord::get_db_block]
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 921 "[$block getName] has no scan_en port."
}
set scan_en [$scan_en_port getNet]

set flops 0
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
  if { [$enable getNet] != $scan_en } {
    $enable disconnect
    $enable connect $scan_en
  }
}
utl::info FLW 923 "scan_en drives $flops scan flops and $gates clock gates; $plain synchronizer flops stay off the chains."
