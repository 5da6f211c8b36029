# ECO edits (eco.tcl's ECO_EDITS_TCL, with the block in $block): each scan
# input's feed-through register (the flop that the RTL gives
# scan_out[n] <= scan_in[n]) takes its D from the net after the first cell at
# the port. The base flow's hold repair, which times the chain's first flop
# from the same port, put a run of hold buffers at the port ahead of both
# loads: on chain 9's slice vt 2, scan_in[3] passes ten BUFx2 (about 290 ps
# at SS) to reach its first flop, whose clock comes 93 ps after the slice's
# mean at FF, and the feed-through register, clocked 46 ps before the mean at
# SS, shares them. The slice's own run read +40.3 ps of setup there, and the
# flat timing with the top's wire and buffer ahead of the pin -32.2 ps. The
# repair after the edits gives the register what hold it needs of its own.
# The tap keeps the D pin's polarity (buffers pass the signal as it is,
# inverters flip it), and the cells that the D pin alone kept go.

set retapped 0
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
  # The first net past the port's own cell with the D pin's polarity
  set tap NULL
  foreach net $order {
    lassign [dict get $seen [$net getName]] depth flip
    if { $depth >= 1 && $flip == $d_flip } {
      set tap $net
      break
    }
  }
  set reg [[$d_pin getInst] getName]
  if { $tap == "NULL" } {
    utl::error FLW 1051 "scan_feed.tcl: no net past the cell at $port for $reg/D."
  }
  if { $tap == $d_net } {
    utl::info FLW 1052 "$reg/D already on [$tap getName], one cell from $port."
    continue
  }
  set from_depth [lindex [dict get $seen [$d_net getName]] 0]
  lappend eco_extra_nets [$d_net getName] [$tap getName]
  $d_pin disconnect
  $d_pin connect $tap
  incr retapped
  utl::info FLW 1053 "$reg/D moved from [$d_net getName] ($from_depth cells from $port) to [$tap getName] (1)."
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
if { $retapped == 0 } {
  utl::error FLW 1054 "scan_feed.tcl: no feed-through register moved."
}
