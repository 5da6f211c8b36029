# ECO edits (eco.tcl's ECO_EDITS_TCL, with the block in $block, timed on
# the extraction and constraints that the round read): the paths from the
# slice's scan inputs. The base flow's hold repair, which times the chain's
# first flop from each scan input, put a run of hold buffers at the port
# ahead of both of the port's loads: on chain 9's slice vt 2, scan_in[3]
# passes ten BUFx2 (about 290 ps at SS) to reach its first flop, whose clock
# comes 93 ps after the slice's mean at FF, and the feed-through register
# (the flop that the RTL gives scan_out[n] <= scan_in[n]), clocked 46 ps
# before the mean at SS, shares them. The slice's own run read +40.3 ps of
# setup at SS there and +27.9 ps of hold at FF into the first flop; the flat
# timing with the top's wire and buffer ahead of the pin, and the slice's
# clock 30 ps after the top's registers, read -32.2 ps and -0.8 ps (72.5
# and 28.7 ps apart).
#
# 1. Each feed-through register takes its D from the earliest net of its run
#    (counted from the port, with the D pin's polarity: buffers pass the
#    signal as it is, inverters flip it) at which its hold slack at FF stays
#    at least feed_hold, from the arrivals at that net and at the D pin; the
#    cells that the D pin alone kept go. A first try that moved D to the
#    first net left the register 80 ps short of its hold, and the round's
#    repair mended 2 ps of it (RSZ-0064).
# 2. Each first flop's shift input that the port reaches through buffers
#    alone gets BUFx2 at the pin until its hold slack at FF reaches
#    head_hold, as long as its setup slack at SS stays at least head_setup
#    (about 11 ps at FF and 29 ps at SS a buffer). The feed-through
#    registers get none: the top puts hold buffers of its own ahead of the
#    slice's scan pins, and a try that padded them too (two BUFx2 at
#    scan_out[1]'s register) read -15.2 ps of setup at SS in the flat timing
#    of that slice with the top's first ECO round, where the same path
#    without them had passed.
set feed_hold 40.0
set head_hold 40.0
set head_setup 80.0
set buffer_ff 11.0
set buffer_ss 29.0
set head_cell BUFx2_ASAP7_75t_R

# Arrival (ps) at a pin: the earliest of its min arrivals, the latest of its max
proc feed_arrival { pin key } {
  set values {}
  foreach rf {rise fall} {
    set value [get_property $pin arrival_${key}_$rf]
    if { $value != "" } {
      lappend values $value
    }
  }
  if { $values == {} } {
    utl::error FLW 1060 "scan_feed.tcl: no $key arrival at [get_full_name $pin]."
  }
  return [tcl::mathfunc::[expr { $key == "min" ? "min" : "max" }] {*}$values]
}
proc feed_slack { pin key } {
  set value [get_property $pin slack_$key]
  if { $value == "" } {
    utl::error FLW 1061 "scan_feed.tcl: no $key slack at [get_full_name $pin]."
  }
  return $value
}
proc feed_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# BUFx2 ahead of a pin until its hold slack at FF reaches HOLD_TARGET, as
# long as its setup slack at SS stays at least head_setup; the number put in
proc feed_pad { block iterm port hold_target } {
  set sta_pin [feed_pin $iterm]
  set hold [feed_slack $sta_pin min]
  set setup [feed_slack $sta_pin max]
  set count 0
  while { $hold < $hold_target && $setup - $::buffer_ss >= $::head_setup } {
    set hold [expr { $hold + $::buffer_ff }]
    set setup [expr { $setup - $::buffer_ss }]
    incr count
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found px py
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $::head_cell -load_pins $sta_pin \
      -location [list [expr { $px / double($dbu) }] [expr { $py / double($dbu) }]] \
      -buffer_name scanhold -net_name scanhold_net
  }
  utl::info FLW 1062 [format "%s/%s from %s: %d %s, hold %.1f ps and setup %.1f ps as estimated." \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $port $count $::head_cell $hold $setup]
  return $count
}

set retapped 0
set pad_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [$bterm getIoType] != "INPUT" || ![regexp {^scan_in\[[0-9]+\]$} $port] } {
    continue
  }
  # Breadth first from the port through buffers and inverters: each net's
  # distance in cells and its polarity, and the flops' D pins reached
  set start [$bterm getNet]
  set seen [dict create [$start getName] {0 0}]
  set order [list $start]
  set d_pins {}
  set si_pins {}
  for { set i 0 } { $i < [llength $order] } { incr i } {
    set net [lindex $order $i]
    lassign [dict get $seen [$net getName]] depth flip
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$inst getMaster] isSequential] } {
        if { [[$iterm getMTerm] getName] == "D" } {
          lappend d_pins [list $iterm $net $flip]
        } elseif { [[$iterm getMTerm] getName] == "SI" } {
          lappend si_pins $iterm
        }
        continue
      }
      if { [regexp {^(BUF|HB)} $master] } {
        set next_flip $flip
      } elseif { [regexp {^INV} $master] } {
        set next_flip [expr { 1 - $flip }]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL"
             && ![dict exists $seen [[$out getNet] getName]] } {
          dict set seen [[$out getNet] getName] [list [expr { $depth + 1 }] $next_flip]
          lappend order [$out getNet]
        }
      }
    }
  }
  if { [llength $d_pins] != 1 } {
    utl::error FLW 1050 "scan_feed.tcl: $port reaches [llength $d_pins] flop D pins through buffers and inverters, where its feed-through register alone was expected."
  }
  lassign [lindex $d_pins 0] d_pin d_net d_flip
  set reg [[$d_pin getInst] getName]
  # The D pin's run back to the port: each net with the output pin that drives it
  set run {}
  set net $d_net
  while { [llength [$net getBTerms]] == 0 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::error FLW 1051 "scan_feed.tcl: $reg/D has no driver back to $port."
    }
    set run [linsert $run 0 [list $net $driver]]
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  set d_sta [feed_pin $d_pin]
  set d_hold [feed_slack $d_sta min]
  set d_setup [feed_slack $d_sta max]
  set d_min [feed_arrival $d_sta min]
  set d_max [feed_arrival $d_sta max]
  set tap NULL
  foreach entry $run {
    lassign $entry net driver
    if { [lindex [dict get $seen [$net getName]] 1] != $d_flip } {
      continue
    }
    set t_sta [feed_pin $driver]
    set hold [expr { $d_hold - ($d_min - [feed_arrival $t_sta min]) }]
    if { $hold >= $feed_hold } {
      set tap $net
      set setup [expr { $d_setup + ($d_max - [feed_arrival $t_sta max]) }]
      break
    }
  }
  if { $tap == "NULL" || $tap == $d_net } {
    utl::info FLW 1052 [format "%s/D stays on %s: hold %.1f ps, setup %.1f ps." $reg [$d_net getName] $d_hold $d_setup]
  } else {
    set from_depth [lindex [dict get $seen [$d_net getName]] 0]
    lappend eco_extra_nets [$d_net getName] [$tap getName]
    $d_pin disconnect
    $d_pin connect $tap
    incr retapped
    utl::info FLW 1053 [format "%s/D moved from %s (%d cells from %s) to %s (%d): hold %.1f to %.1f ps, setup %.1f to %.1f ps, as estimated." $reg [$d_net getName] $from_depth $port [$tap getName] [lindex [dict get $seen [$tap getName]] 0] $d_hold $hold $d_setup $setup]
    # Cells left without a load, back towards the port
    set net $d_net
    while { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      if { ![$driver isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        break
      }
      set in_net NULL
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set in_net [$iterm getNet]
        }
      }
      utl::info FLW 1058 "[$inst getName] ([[$inst getMaster] getName]) removed with [$net getName], which it alone drove."
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if { $in_net == "NULL" } {
        break
      }
      lappend eco_extra_nets [$in_net getName]
      set net $in_net
    }
  }

  # The chain's first flops on the port's buffers
  foreach si $si_pins {
    incr pad_buffers [feed_pad $block $si $port $head_hold]
  }
}
utl::info FLW 1054 "scan_feed.tcl: $retapped feed-through registers moved, $pad_buffers buffers put in."
