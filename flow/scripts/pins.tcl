# Pin placement from pin lists: groups west to east, each in list order
# A list holds "group SIDE NAME" lines, port names (a bus expands lowest bit
# first), explicit bit ranges such as data[0:41], and "center PORT", which puts
# that port at the middle of its edge. Lines before any group are on the north.
# A south group may end its line with "at X PITCH" (um): its middle slot then
# stands at X and its ports PITCH apart, and "skip" leaves a slot empty.

proc pin_bits { block entry } {
  if { [regexp {^(.+)\[(\d+):(\d+)\]$} $entry -> name first last] } {
    set step [expr { $first <= $last ? 1 : -1 }]
    set bits {}
    for { set i $first } { $i != $last + $step } { incr i $step } {
      lappend bits "$name\[$i\]"
    }
  } elseif { [$block findBTerm $entry] != "NULL" } {
    set bits [list $entry]
  } else {
    set indexed {}
    foreach bterm [$block getBTerms] {
      if { [regexp "^[string map {[ \\[ ] \\]} $entry]\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
        lappend indexed [list $index [$bterm getName]]
      }
    }
    set bits {}
    foreach pair [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $pair 1]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 901 "Pin list names $entry, which is no port of [$block getName]."
  }
  foreach bit $bits {
    if { [$block findBTerm $bit] == "NULL" } {
      utl::error FLW 902 "Pin list names $bit, which is no port of [$block getName]."
    }
  }
  return $bits
}

# Read lists into groups: {side name center bits}
proc read_pin_groups { block files } {
  set groups {}
  set group {north list {} {} {}}
  foreach file $files {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if { $line == "" || [string index $line 0] == "#" } {
        continue
      }
      if { [lindex $line 0] == "group" } {
        if { [llength [lindex $group 3]] > 0 } {
          lappend groups $group
        }
        set group [list [lindex $line 1] [lindex $line 2] {} {} [lrange $line 3 end]]
      } elseif { $line == "skip" } {
        lset group 3 [concat [lindex $group 3] [list {}]]
      } elseif { [lindex $line 0] == "center" } {
        lset group 2 [lindex $line 1]
        lset group 3 [concat [lindex $group 3] [pin_bits $block [lindex $line 1]]]
      } else {
        lset group 3 [concat [lindex $group 3] [pin_bits $block $line]]
      }
    }
    close $handle
    if { [llength [lindex $group 3]] > 0 } {
      lappend groups $group
    }
    set group {north list {} {} {}}
  }
  return $groups
}

proc place_pin_row { names xs y layer size } {
  foreach name $names x $xs {
    if { $name == "" } {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]

# Vertical layer for both edges, on its tracks
set pin_layer M5
set pin_size {0.024 0.24}
proc on_track { x } {
  set offset 0.012
  set pitch 0.048
  return [expr { $offset + round(($x - $offset) / $pitch) * $pitch }]
}

set groups [read_pin_groups $block $::env(PIN_LISTS)]
set edge_margin $::env(PIN_EDGE_MARGIN)
set group_pitch $::env(PIN_PITCH)
set placed {}

# North: groups in list order, gaps shared out between them
set north {}
set north_count 0
foreach group $groups {
  if { [lindex $group 0] == "north" } {
    lappend north $group
    incr north_count [llength [lindex $group 3]]
  }
}
set usable [expr { $die_x1 - $die_x0 - 2 * $edge_margin }]
if { [llength $north] == 1 } {
  set group_pitch [expr { $usable / $north_count }]
}
set gap [expr { [llength $north] > 1 ?
  ($usable - $north_count * $group_pitch) / ([llength $north] - 1) : 0 }]
if { $gap < 0 } {
  utl::error FLW 903 "$north_count north pins do not fit at a pitch of $group_pitch um."
}
set x [expr { $die_x0 + $edge_margin + $group_pitch / 2 }]
foreach group $north {
  set xs {}
  foreach name [lindex $group 3] {
    lappend xs [on_track $x]
    set x [expr { $x + $group_pitch }]
  }
  place_pin_row [lindex $group 3] $xs $die_y1 $pin_layer $pin_size
  set x [expr { $x + $gap }]
  set placed [concat $placed [lindex $group 3]]
}

# South: each group around the middle, its center port exactly there
set south_pitch $::env(PIN_SOUTH_PITCH)
foreach group $groups {
  if { [lindex $group 0] != "south" } {
    continue
  }
  set names [lindex $group 3]
  set middle [lsearch -exact $names [lindex $group 2]]
  if { $middle < 0 } {
    set middle [expr { [llength $names] / 2 }]
  }
  set at [lindex $group 4]
  set pitch $south_pitch
  set x_middle [expr { ($die_x0 + $die_x1) / 2 }]
  if { [llength $at] > 0 } {
    if { [llength $at] != 3 || [lindex $at 0] != "at" } {
      utl::error FLW 907 "South group [lindex $group 1]: expected 'at X PITCH', found '$at'."
    }
    set x_middle [lindex $at 1]
    set pitch [lindex $at 2]
  }
  set x0 [expr { $x_middle - $middle * $pitch }]
  set xs {}
  for { set i 0 } { $i < [llength $names] } { incr i } {
    lappend xs [on_track [expr { $x0 + $i * $pitch }]]
  }
  place_pin_row $names $xs $die_y0 $pin_layer $pin_size
  foreach name $names {
    if { $name != "" } {
      lappend placed $name
    }
  }
}

# Every port placed exactly once
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 904 "Ports missing from the pin lists: [lrange $missing 0 19]"
}
if { [llength $placed] != [llength [lsort -unique $placed]] } {
  utl::error FLW 905 "A port stands twice in the pin lists."
}
utl::info FLW 906 "Placed [llength $placed] pins from $::env(PIN_LISTS)."
