# The top's hook after the clock tree: the slices' clock pins first, then the
# hook that both levels share (flow/scripts/post_cts.tcl).
#
# Slice clock pins. The tree builder balances the top's registers against
# the mean arrival of its macro tree, which holds the four slices' clock pins
# and the sixteen gated groups of the queue counts with their 2,048
# registers, so the slices weigh almost nothing in it. Chain 6's base top
# clocked its registers 0.78 ns after core_clk at SS and the slices' pins at
# 0.24 ns, whose port registers clock about 0.37 ns later: 0.61 ns, some
# 170 ps before the top's registers. Both levels' port budgets count from
# their registers' mean clock arrival, so that offset came off every path
# from the top into a slice (setup -71 ps into the slices' scan inputs, on a
# path of one buffer) and went to every path out of one (hold -24 ps at FF
# from room_out). Each slice's clock pin therefore gets root buffers in
# series until its port registers, by the mid-point of the view's min_ and
# max_clock_tree_path (written for the port registers by write_abstract.tcl),
# clock within half a buffer of the mean arrival at the top's registers.
# Arrivals are read at the slow corner without derates, as the views give them.

set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(AFT_SDC_FILES) {
  source $sdc
}
unset_timing_derate
estimate_parasitics -placement

# The slice view's port-register clock tree paths at the slow corner (ps)
proc slice_port_latency { } {
  set view ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [string match *aft_slice_slow.lib $lib] } {
      set view $lib
    }
  }
  if { $view == "" } {
    utl::error FLW 1046 "No slow view of aft_slice in SLOW_LIB_FILES."
  }
  set fh [open $view]
  set text [read $fh]
  close $fh
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    # \x7b is the brace of the Liberty group
    if { ![regexp "${type};\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"" \
            $text -> value] } {
      utl::error FLW 1047 "No $type in $view."
    }
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / 2.0 }]
}

# Mean clock arrival (ps) at the top's registers of a clock
proc register_mean_arrival { clock } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || ![[[$iterm getInst] getMaster] isSequential] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_property [lindex $clocks 0] name] != $clock } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 1048 "No register clocked by $clock."
  }
  return [expr { $sum / $count }]
}

# SLICE_CLOCK_LAG (ps): the slices' port registers clock that much after the
# top's. The slices' scan inputs come from the top's ports through the top's
# wire and one buffer, and both levels give those ports 60% of the period
# outside (sign-off's bar), so the feed-through has no share of the period
# but what a later capture gives it: chain 7's base top missed setup there
# by 27.7 ps at SS, a path that no repair at the top can shorten. A later
# slice clock also gives hold to the paths out of the slices (-2.5 ps at FF
# there) and takes setup from them and hold from the paths into them, which
# the top's repair mends with buffers and sizes.
set lag 0.0
if { [env_var_exists_and_non_empty SLICE_CLOCK_LAG] } {
  set lag $::env(SLICE_CLOCK_LAG)
}
set internal [slice_port_latency]
set target [expr { [register_mean_arrival core_clk] + $lag }]
set buffer [lindex $::env(CTS_BUF_LIST) 0]
set added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "aft_slice" } {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] ok px py
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr { $px / double($dbu) }] [expr { $py / double($dbu) }]]
  set before [expr { [get_property $pin arrival_max_rise] + $internal }]
  set driver NULL
  foreach t [[$iterm getNet] getITerms] {
    if { [$t isOutputSignal] } {
      set driver $t
    }
  }
  if { $driver == "NULL" } {
    utl::error FLW 1053 "$name/clk has no driver."
  }
  set count 0
  set chain {}
  lassign [$driver getAvgXY] ok dx dy
  # One buffer at a time at the pin; then the chain is spread along the line
  # from the tree's driver to the pin, the last at the pin, so that it also
  # splits that wire (top ECO 5 read 230 and 390 ps of slew at SS on the outer
  # slices' pins at the end of 160 um of it), and measured again. At most 40
  # buffers (about 1 ns): more would mean a broken measurement.
  while { $count < 40 } {
    set now [expr { [get_property $pin arrival_max_rise] + $internal }]
    set step [expr { $count == 0 ? 25.0 : max(5.0, ($now - $before) / $count) }]
    if { $now + $step / 2.0 >= $target } {
      break
    }
    set new [insert_buffer -buffer_cell $buffer -load_pins $pin -location $location \
      -buffer_name sliceclk_${name}_$count -net_name sliceclk_${name}_net_$count]
    lappend chain [get_full_name $new]
    set out [get_pins -of_objects $new -filter "direction==output"]
    [[sta::sta_to_db_pin $out] getNet] setSigType CLOCK
    incr count
    for { set k 0 } { $k < $count } { incr k } {
      set buf [$block findInst [lindex $chain $k]]
      if { $buf == "NULL" } {
        utl::error FLW 1052 "Buffer [lindex $chain $k] not found."
      }
      set f [expr { ($k + 1) / double($count) }]
      $buf setLocation [expr { round($dx + ($px - $dx) * $f) }] [expr { round($dy + ($py - $dy) * $f) }]
      $buf setPlacementStatus PLACED
    }
    estimate_parasitics -placement
  }
  # The wire from the tree's driver to the pin is the hook's: no later repair
  # may buffer it. Chain 7's global-route repair put a BUFx24 on it ahead of
  # these buffers and took back part of their delay.
  set nets [list [$driver getNet]]
  foreach buf_name $chain {
    foreach t [[$block findInst $buf_name] getITerms] {
      if { [$t isOutputSignal] } {
        lappend nets [$t getNet]
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  incr added $count
  utl::info FLW 1049 "$name/clk: $count $buffer from its driver to the pin, port registers at\
    [format %.1f $before] to [format %.1f $now] ps, the top's registers at [format %.1f [expr { $target - $lag }]]\
    ps, aimed [format %.1f $lag] ps after them."
}
utl::info FLW 1050 "Slice clock pins: $added buffers."

source $::env(AFT_FLOW)/scripts/post_cts.tcl
