# Slices west to east along the south, configuration SRAMs at the west end of the strip
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

proc snap_x { x } { return [expr { round($x / 0.054) * 0.054 }] }
proc snap_y { y } { return [expr { round($y / 0.27) * 0.27 }] }

# Slices
# The row leaves 3.24 um below the slices, where the top reaches their clock
# and test pins on their south edges.
set slice_width [expr { [[[$block findInst u_slice0] getMaster] getWidth] / double($dbu) }]
set channel 11.88
set row_width [expr { 4 * $slice_width + 3 * $channel }]
# place_macro moved the slices from x = 1.674 to 1.680 um, onto the 0.048 um
# grid of the M4 tracks and off the 0.054 um site grid. Multiples of 0.432 um
# lie on both.
proc snap_slice_x { x } { return [expr { round($x / 0.432) * 0.432 }] }
set x [snap_slice_x [expr { $core_x0 + ($core_x1 - $core_x0 - $row_width) / 2 }]]
set y [snap_y 4.32]
foreach index {0 1 2 3} {
  set name u_slice$index
  if { [$block findInst $name] == "NULL" } {
    utl::error FLW 951 "No slice instance $name."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus LOCKED
  set x [snap_slice_x [expr { $x + $slice_width + $channel }]]
}

# Each slice's scan ports stand straight under its own scan pins
# (aft_top/pins_south.txt), so that the port-to-slice wires are a few um long.
foreach index {0 1 2 3} {
  set inst [$block findInst u_slice$index]
  lassign [$inst getLocation] slice_x slice_y
  foreach kind {scan_in scan_out} {
    for { set bit 0 } { $bit < 4 } { incr bit } {
      set mterm [[$inst getMaster] findMTerm "$kind\[$bit\]"]
      set port [$block findBTerm "$kind\[[expr { 4 * $index + $bit }]\]"]
      if { $mterm == "NULL" || $port == "NULL" } {
        utl::error FLW 953 "No $kind\[$bit\] on u_slice$index or no matching top port."
      }
      set pin_box [$mterm getBBox]
      set pin_x [expr { $slice_x + ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set port_box [[lindex [$port getBPins] 0] getBBox]
      set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
      if { abs($pin_x - $port_x) > 1 } {
        utl::error FLW 954 "Top port [$port getName] at x = [expr { $port_x / double($dbu) }] um\
          misses u_slice$index/$kind\[$bit\] at [expr { $pin_x / double($dbu) }] um."
      }
    }
  }
}
utl::info FLW 955 "The slices' scan ports stand under their scan pins."

# Configuration SRAMs
# Lane 0 at the west edge, mirrored to face east, and lane 1 across a logic
# channel facing west, both against the north edge under the request pins.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 2 } {
  utl::error FLW 952 "Expected two configuration SRAMs, found: $srams"
}
set sram_width 8.36
set sram_height 42.0
set sram_channel 13.5
set y [snap_y [expr { $core_y1 - $sram_height - 0.27 }]]
set x_west [snap_x $core_x0]
set x_east [snap_x [expr { $x_west + $sram_width + $sram_channel }]]
place_macro -macro_name [lindex $srams 0] -location [list $x_west $y] -orientation MY
place_macro -macro_name [lindex $srams 1] -location [list $x_east $y] -orientation R0
foreach name $srams {
  [$block findInst $name] setPlacementStatus LOCKED
}
