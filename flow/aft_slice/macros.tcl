# Regfile placement: slot table banks at the west, history banks at the east
# Each group is two columns along the south edge whose pin edges face a logic
# channel, so read data reaches the decision and pop logic over a short wire.
# The west column is mirrored (MY) to turn its pins, which are all on the
# macro's left edge, to the east.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]

proc banks { block pattern } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  if { [llength $names] != 4 } {
    utl::error FLW 911 "Expected 4 regfiles matching $pattern, found [llength $names]: $names"
  }
  return [lsort -dictionary $names]
}

# Site grid, which is also on the manufacturing grid
proc snap_x { x } { return [expr { round($x / 0.054) * 0.054 }] }
proc snap_y { y } { return [expr { round($y / 0.27) * 0.27 }] }

set slot_banks [banks $block $::env(SLOT_BANK_PATTERN)]
set history_banks [banks $block $::env(HISTORY_BANK_PATTERN)]

set macro_width 8.36
set macro_height 33.6
set channel 13.5
set stack_gap 2.7
set y_south [snap_y $core_y0]
set y_north [snap_y [expr { $y_south + $macro_height + $stack_gap }]]

# Bank order in each group: 0 and 1 face each other at the south, 2 and 3 above
proc place_group { names x_west x_east y_south y_north } {
  place_macro -macro_name [lindex $names 0] -location [list $x_west $y_south] -orientation MY
  place_macro -macro_name [lindex $names 1] -location [list $x_east $y_south] -orientation R0
  place_macro -macro_name [lindex $names 2] -location [list $x_west $y_north] -orientation MY
  place_macro -macro_name [lindex $names 3] -location [list $x_east $y_north] -orientation R0
}

set x_west [snap_x $core_x0]
set x_east [snap_x [expr { $x_west + $macro_width + $channel }]]
place_group $slot_banks $x_west $x_east $y_south $y_north

set x_east [snap_x [expr { $core_x1 - $macro_width }]]
set x_west [snap_x [expr { $x_east - $channel - $macro_width }]]
place_group $history_banks $x_west $x_east $y_south $y_north

foreach name [concat $slot_banks $history_banks] {
  [$block findInst $name] setPlacementStatus LOCKED
}
