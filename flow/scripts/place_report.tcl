# Placement figures at the slow corner: slack, utilization, cells
# Runs with CORNERS=slow, so every figure is SS (0.63 V, 100 C).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match *DFF* [$master getName]] || [string match SDF* [$master getName]] } {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu) / $dbu }]

puts "REPORT stage $::env(REPORT_STAGE)"
# STA returns seconds
puts [format "REPORT wns_ps %.1f" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts [format "REPORT tns_ps %.1f" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts [format "REPORT hold_wns_ps %.1f" [expr { 1e12 * [sta::worst_slack_cmd min] }]]
puts [format "REPORT core_area_um2 %.1f" $core_area]
puts [format "REPORT cell_area_um2 %.1f" $cell_area]
puts [format "REPORT macro_area_um2 %.1f" $macro_area]
puts [format "REPORT utilization_pct %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts "REPORT cells $cells"
puts "REPORT flops $flops"
report_design_area
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -fields {slew cap fanout} -digits 1
