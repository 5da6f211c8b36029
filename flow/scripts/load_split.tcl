# Split the far loads off long nets
#
# Two kinds of net are too long after routing. A port record's registers lie
# wherever their readers are, so a leaf of a gated clock branch can reach
# registers 90 um apart, and its wire alone gives clock slew over the typical
# corner's 60 ps limit. At the top, the strip broadcasts to three or four
# slices' north pins over 340 um, and the slices' input pins load the end of
# that wire. In both, loads farther than a reach from the driver are gathered
# into groups of a radius, and each group gets a buffer of its own at its
# middle, fed from the net. Only nets with a pin over a slew limit at a
# loaded corner are split. The ECO stage runs this ahead of the repair, so
# that hold repair sees the new latency.

# Loads as {pin x y} in um; returns the number of buffers inserted
proc split_far_loads { net driver loads reach radius buffer prefix } {
  global split_count
  if { ![info exists split_count($prefix)] } {
    set split_count($prefix) 0
  }
  lassign $driver dx dy
  set far {}
  foreach load $loads {
    lassign $load pin x y
    set d [expr { abs($x - $dx) + abs($y - $dy) }]
    if { $d > $reach } {
      lappend far [list $d $x $y $pin]
    }
  }

  # Farthest first: each seed takes the far loads within the radius
  set far [lsort -real -decreasing -index 0 $far]
  set groups 0
  while { $far != {} } {
    lassign [lindex $far 0] d sx sy
    set take {}
    set rest {}
    foreach item $far {
      lassign $item d x y
      if { abs($x - $sx) + abs($y - $sy) <= $radius } {
        lappend take $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach item $take {
      lassign $item d x y pin
      set cx [expr { $cx + $x }]
      set cy [expr { $cy + $y }]
      lappend pins $pin
    }
    set cx [expr { $cx / [llength $take] }]
    set cy [expr { $cy / [llength $take] }]
    set count $split_count($prefix)
    if { [llength $pins] > 1 } {
      insert_buffer -buffer_cell $buffer -net $net -load_pins $pins \
        -location [list $cx $cy] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    } else {
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list $cx $cy] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    incr split_count($prefix)
    incr groups
  }
  return $groups
}

proc pin_slew { pin } {
  set slew [get_property $pin slew_max_rise]
  if { $slew == "" } {
    return ""
  }
  set fall [get_property $pin slew_max_fall]
  if { $fall > $slew } {
    set slew $fall
  }
  return $slew
}

# Clock leaves: registers over the limit, fed by a clock buffer or inverter
proc clock_split { limit reach radius buffer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [pin_slew $pin]
    if { $slew != "" && $slew > $limit } {
      set net [get_nets -of_objects $pin]
      dict set leaves [get_full_name $net] $net
    }
  }

  set groups 0
  set split 0
  dict for {name net} $leaves {
    set driver NULL
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getName] == "CLK" && [[$inst getMaster] isSequential] } {
        lassign [$inst getLocation] x y
        lappend loads [list $pin [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      }
    }
    if { $driver == "NULL" || [llength $loads] < 2 } {
      continue
    }
    set dname [[[$driver getInst] getMaster] getName]
    if { ![string match BUF* $dname] && ![string match INV* $dname] } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set added [split_far_loads $net [list [expr { $dx / double($dbu) }] [expr { $dy / double($dbu) }]] \
      $loads $reach $radius $buffer clksplit]
    if { $added > 0 } {
      incr split
      incr groups $added
    }
  }
  utl::info FLW 975 "Clock leaves over [format %.1f $limit]: [dict size $leaves]; split $split,\
    with $groups new buffers."
  return $groups
}

# Signal nets: a driver or load pin over the limit, split at the loads' pins
proc slew_split { limit reach radius buffer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set slew [pin_slew $driver]
    if { $slew != "" && $slew > $limit } {
      dict set nets [get_full_name $net] [list $net $driver]
    }
  }

  set groups 0
  set split 0
  dict for {name item} $nets {
    lassign $item net driver
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if { $ok } {
        lappend loads [list $pin [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      }
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
    if { !$ok || [llength $loads] < 1 } {
      continue
    }
    set added [split_far_loads $net [list [expr { $dx / double($dbu) }] [expr { $dy / double($dbu) }]] \
      $loads $reach $radius $buffer slewsplit]
    if { $added > 0 } {
      incr split
      incr groups $added
    }
  }
  utl::info FLW 977 "Nets with a driver over [format %.1f $limit]: [dict size $nets]; split $split,\
    with $groups new buffers."
  return $groups
}
