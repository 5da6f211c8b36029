# Scan stitching by clock branch and location, after global placement
# SCAN_CHAINS lists CLOCK:SCAN_IN:SCAN_OUT for each chain. The scan flops of a
# clock are grouped by the net at their clock pins (one group behind each
# clock gate; the free flops in tiles), the groups are cut into as many strips
# as that clock has chains, west to east, and each strip is threaded up and
# down in columns from the south, one group after another. A link between two
# flops of one branch needs no hold buffer; one between branches may.
# A scan flop that already drives a scan output (the RTL's placeholder) stays
# the last stage of its chain; a chain whose output is tied gets a driver cell.
# SDFH has only QN, so every stage inverts. One inverter at the end of a chain
# with an odd number of inverting links makes each chain as a whole pass its
# data unchanged; inside a chain the stored values alternate in polarity, as
# scan_chains.txt records.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set column_width [expr { round(5.0 * $dbu) }]
# A clock net with more flops than this is the clock's free part, cut into
# square tiles of the placement
set group_limit 64
set tile_size [expr { round(15.0 * $dbu) }]
set vt_tag [string range [lindex $::env(ASAP7_USE_VT) 0] 0 end-2]

proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 931 "No port $name for a scan chain."
  }
  return [$port getNet]
}

# Free an output port's net of its tie or other driver
proc clear_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      $iterm disconnect
      if { [string match TIE* [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# Centre of a port's pin, and the distance from an instance to a point
proc port_location { block name } {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { inst point } {
  lassign [$inst getLocation] x y
  return [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
}

source [file join [file dirname [info script]] scan_ties.tcl]

# Scan flop that drives a net through buffers and inverters, or NULL
proc chain_tail { net } {
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Scan flops by clock
set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock scan_in scan_out
  dict lappend chains_of $clock [list $scan_in $scan_out]
}
set tails {}
foreach clock [dict keys $chains_of] {
  foreach ends [dict get $chains_of $clock] {
    set tail [chain_tail [port_net $block [lindex $ends 1]]]
    if { $tail != "NULL" } {
      lappend tails $tail
    }
  }
}
set flops_of {}
foreach clock [dict keys $chains_of] {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $tails $inst] < 0 } {
      lappend flops $inst
    }
  }
  dict set flops_of $clock $flops
}

# Every scan flop on exactly one chain
set listed [llength $tails]
foreach clock [dict keys $flops_of] {
  incr listed [llength [dict get $flops_of $clock]]
}
set all_scan 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr all_scan
  }
}
if { $listed != $all_scan } {
  utl::error FLW 933 "$all_scan scan flops, but $listed are clocked by the chains' clocks\
    ([dict keys $chains_of]) alone."
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length; then its flops from scan_in, each storing the inverse of the one before"
set inverter [$db findMaster INVx2_ASAP7_75t_$vt_tag]
set buffer [$db findMaster BUFx2_ASAP7_75t_$vt_tag]
set chain_index 0
set ties 0

foreach clock [dict keys $chains_of] {
  set chains [dict get $chains_of $clock]
  # Flops by the clock net at their pin: behind one clock gate they share a
  # small branch of the tree, and a link inside it has little skew. The
  # clock's free flops, one large net, go by tiles of the placement.
  set groups {}
  foreach inst [dict get $flops_of $clock] {
    set key [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $key $inst
  }
  set tiled {}
  dict for {key members} $groups {
    if { [llength $members] <= $group_limit } {
      dict set tiled $key $members
      continue
    }
    foreach inst $members {
      lassign [$inst getLocation] x y
      dict lappend tiled "$key@[expr { $x / $tile_size }],[expr { $y / $tile_size }]" $inst
    }
  }
  set group_list {}
  set count 0
  dict for {key members} $tiled {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $members]
    lappend group_list [list $members [expr { $sx / $n }] [expr { $sy / $n }]]
    incr count $n
  }
  set group_list [lsort -integer -index 1 $group_list]
  set chain_count [llength $chains]
  utl::info FLW 937 "Clock $clock: $count scan flops in [llength $group_list] groups by clock branch."

  # Whole groups to each chain, west to east, by count of flops
  set strips {}
  set strip {}
  set taken 0
  set k 1
  foreach group $group_list {
    if { $k < $chain_count && $taken >= $k * $count / $chain_count } {
      lappend strips $strip
      set strip {}
      incr k
    }
    lappend strip $group
    incr taken [llength [lindex $group 0]]
  }
  lappend strips $strip

  for { set k 0 } { $k < $chain_count } { incr k } {
    lassign [lindex $chains $k] scan_in scan_out
    set strip [lindex $strips $k]
    if { [llength $strip] == 0 } {
      utl::error FLW 934 "Clock $clock has fewer scan flop groups than chains."
    }

    # Thread the groups in columns, alternately up and down, and each group
    # from the flop nearest the one before. Of the four ways to do so (west or
    # east first, up or down first), take the one whose ends lie nearest the
    # chain's ports, since the wires from the ends to the ports are the long
    # ones in the chain. The slice, whose test ports lie under its chains,
    # keeps the first way (SCAN_ENDS_NEAR_PORTS unset).
    set x_west [lindex $strip 0 1]
    set x_east [lindex $strip end 1]
    set span 1000000000
    set in_xy [port_location $block $scan_in]
    set out_xy [port_location $block $scan_out]
    set best_cost -1
    set variants [expr { [env_var_equals SCAN_ENDS_NEAR_PORTS 1] ? {0 1} : {0} }]
    foreach from_east $variants {
      foreach down_first $variants {
        set keyed {}
        foreach group $strip {
          lassign $group members x y
          set column [expr { $from_east ? ($x_east - $x) / $column_width : ($x - $x_west) / $column_width }]
          set along [expr { ($column + $down_first) % 2 == 0 ? $y : $span - $y }]
          lappend keyed [list $members [expr { $column * $span + $along }]]
        }
        set candidate {}
        set point $in_xy
        foreach item [lsort -integer -index 1 $keyed] {
          set left [lindex $item 0]
          while { [llength $left] > 0 } {
            set best_index 0
            set best_distance -1
            set index 0
            foreach inst $left {
              set d [distance $inst $point]
              if { $best_distance < 0 || $d < $best_distance } {
                set best_distance $d
                set best_index $index
              }
              incr index
            }
            set inst [lindex $left $best_index]
            set left [lreplace $left $best_index $best_index]
            lappend candidate $inst
            set point [$inst getLocation]
          }
        }
        set cost [expr { [distance [lindex $candidate 0] $in_xy] + [distance [lindex $candidate end] $out_xy] }]
        if { $best_cost < 0 || $cost < $best_cost } {
          set best_cost $cost
          set ordered $candidate
        }
      }
    }

    # Stitch
    set tail [chain_tail [port_net $block $scan_out]]
    if { $tail != "NULL" } {
      lappend ordered $tail
    }
    set previous [port_net $block $scan_in]
    set links 0
    set crossings 0
    set previous_clock ""
    foreach inst $ordered {
      if { $inst == $tail && $links % 2 } {
        set flip [odb::dbInst_create $block $inverter "scan_polarity_$chain_index"]
        [$flip findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_polarity_${chain_index}_net"]
        [$flip findITerm Y] connect $previous
        lassign [$inst getLocation] x y
        $flip setLocation $x $y
        $flip setPlacementStatus PLACED
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if { $previous_clock != "" && $clock_net != $previous_clock } {
        incr crossings
      }
      set previous_clock $clock_net
      set shift_in [$inst findITerm SI]
      set old [$shift_in getNet]
      $shift_in disconnect
      incr ties [drop_idle_tie $old]
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm QN] connect $previous
      }
      incr links
    }
    set length [llength $ordered]

    # Output stage where the output was tied, inverting for an odd chain
    if { $tail == "NULL" } {
      set out_net [port_net $block $scan_out]
      clear_driver $out_net
      set last [lindex $ordered end]
      set driver_master [expr { $length % 2 ? $inverter : $buffer }]
      set driver [odb::dbInst_create $block $driver_master "scan_out_driver_$chain_index"]
      [$driver findITerm A] connect $previous
      [$driver findITerm Y] connect $out_net
      lassign [$last getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }

    puts $report "chain $chain_index $clock $scan_in $scan_out $length"
    foreach inst $ordered {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 935 "Chain $chain_index on $clock: $scan_in to $scan_out, $length flops,\
      $crossings links between clock nets."
    incr chain_index
  }
}
close $report
utl::info FLW 936 "$ties tie cells of the synthesized SI pins removed."

# Supplies of the cells that placement and this stitch added
global_connect
