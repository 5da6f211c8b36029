# Flat timing of aft_top with its slices linked in, one corner and mode a session (run by flat_timing.py)

proc need {name} {
  if {![info exists ::env($name)]} {
    error "flat_timing.tcl: $name is not set"
  }
  return $::env($name)
}

set started [clock seconds]
proc note {text} {
  puts "flat: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

set root [need FLAT_ROOT]
set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set reports [need FLAT_REPORTS]
set slices [need FLAT_SLICES]
set results [open $reports/results.txt w]

proc result {key value} {
  puts $::results "$key $value"
  flush $::results
}

# Libraries
# STA-1212 is a warning on every ASAP7 SIMPLE file (a timing group on an output port).
note "phase libraries"
suppress_msg 1212
foreach file [need FLAT_LIBERTY] {
  read_liberty $file
}

# Netlists
# Taps and fillers have no Liberty view and are linked as black boxes. The log shows every
# module that was not found, and the caller accepts only those physical cells.
note "phase netlists"
read_verilog [need FLAT_SLICE_NETLIST]
read_verilog [need FLAT_TOP_NETLIST]
if {![link_design aft_top]} {
  error "link_design failed"
}

foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    error "no instance $instance in aft_top"
  }
  if {[get_property $cell ref_name] ne "aft_slice" || ![get_property $cell is_hierarchical]} {
    error "$instance is no hierarchical aft_slice: [get_property $cell ref_name]"
  }
}
result cells [llength [get_cells -hierarchical *]]

# Parasitics
# The top's file goes first. A slice's port nets are joined to the top's networks,
# and a later read of the top file would replace the joined networks. The netlists keep
# the default divider, under which an unescaped slash of a flat layout name still matches.
note "phase parasitics"
read_spef [need FLAT_TOP_SPEF]
foreach instance $slices {
  read_spef -path $instance [need FLAT_SLICE_SPEF]
}

# Drivers whose net has no load (clock tree dummy loads, unused memory outputs) carry no
# parasitics and are left out of the count.
note "phase annotation"
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set handle [open $reports/annotation.rpt]
set section ""
set unannotated 0
set partial 0
foreach line [split [read $handle] \n] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      note "unannotated driver $name, not found again"
      incr unannotated
      continue
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $others finish
    if {$loads} {
      if {[incr unannotated] <= 50} {
        note "unannotated driver $name"
      }
    }
  }
}
close $handle
result unannotated_drivers $unannotated
result partially_unannotated_drivers $partial

# Constraints
# As in sign-off, the mode's SDC is read from the project root after the tree is built,
# and every real clock is propagated.
note "phase constraints"
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Only the top's SDC is read, so the slices' register files take the 10% derate of the
# slice's own SDC here (they have only a typical view).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the top's own registers, as in the
# top's sign-off run, where each slice is a hardened block and no sink of the tree. Flat,
# the helper that the SDC sources would take the slices' 20,000 registers into the mean,
# and its reference register then lay inside a slice, 60 ps off the top's. Once the SDC
# has sourced the helper, its register list is narrowed to registers outside the slices.
proc top_registers_only {} {
  if {[llength [info commands ::clock_arrival::latencies_flat]]} {
    rename ::clock_arrival::latencies_flat {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [latencies_flat $skip] {
      dict for {pin corners} $pins {
        if {![string match u_slice* [sta::get_full_name [$pin instance]]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
rename source ::flat_source
proc source {args} {
  set code [catch {uplevel 1 [list ::flat_source {*}$args]} value options]
  if {!$code && [file tail [lindex $args end]] eq "sdc.tcl"} {
    top_registers_only
  }
  return -options $options $value
}

set ::clock_tree_built 1
set here [pwd]
cd $root
foreach file [need FLAT_SDC] {
  if {[catch {uplevel #0 [list source $file]} message]} {
    puts $::errorInfo
    error "reading $file: $message"
  }
}
cd $here
rename source {}
rename ::flat_source source
if {[llength [info commands ::clock_arrival::latencies_flat]] != 1} {
  error "the SDC did not source the clock-arrival helper, so the port budgets were not narrowed to the top's registers"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

foreach clock [all_clocks] {
  if {[info exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen [get_full_name $clock],*] {
      note "port budgets of [get_full_name $clock] count from [lindex [split $key ,] 1]"
    }
  }
}

# Slack
note "phase timing"
proc slack_ps {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f [sta::time_sta_ui $value]]
}
foreach {side min_max} {setup max hold min} {
  result ${side}_wns [slack_ps [sta::worst_slack_cmd $min_max]]
  result ${side}_tns [format %.1f [sta::total_negative_slack -$min_max]]
  report_checks -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $reports/$side.rpt
}

# Paths across the slice boundary
# Every path through a load on the far side of a slice pin has crossed the boundary, so
# the worst slack at those loads is the crossing WNS. Clock pins are left out, because their
# slack is that of the paths launched below them.
note "phase crossing"
set far_loads [dict create]
foreach instance $slices {
  foreach boundary_pin [get_pins $instance/*] {
    set into [expr {[get_property $boundary_pin direction] eq "input"}]
    set others [$boundary_pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {![$other is_load] || !([$other is_leaf] || [$other is_top_level_port]) || [sta::is_clock $other]} {
        continue
      }
      set inside [string match $instance/* [get_full_name $other]]
      if {$inside == $into} {
        dict set far_loads [get_full_name $other] $other
      }
    }
    $others finish
  }
}
result crossing_loads [dict size $far_loads]

foreach {side min_max} {setup max hold min} {
  set ranked {}
  dict for {name pin} $far_loads {
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend ranked [list $slack $name $pin]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  result crossing_${side}_wns [expr {[llength $ranked] ? [format %.1f [lindex $ranked 0 0]] : "none"}]
  set report [open $reports/crossing_$side.rpt w]
  puts $report "Worst loads across the slice boundary ($min_max paths, slack in ps)"
  foreach entry [lrange $ranked 0 19] {
    puts $report [format "%10.1f  %s" [lindex $entry 0] [lindex $entry 1]]
  }
  puts $report ""
  close $report
  # Each of the worst loads is shown by the worst path to the endpoint in its fanout that
  # has the same slack.
  foreach entry [lrange $ranked 0 4] {
    lassign $entry slack name pin
    set worst ""
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set end_slack [get_property $end slack_$min_max]
      if {[string is double -strict $end_slack] && abs($end_slack - $slack) < 0.05} {
        set worst $end
        break
      }
    }
    set report [open $reports/crossing_$side.rpt a]
    puts $report "Through $name"
    close $report
    if {$worst ne ""} {
      report_checks -to $worst -path_delay $min_max -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $reports/crossing_$side.rpt
    }
  }
}

# Violating endpoints by where they start and end, at most 2000 a path group
note "phase regions"
proc region {pin} {
  set name [get_full_name $pin]
  foreach instance $::slices {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}
foreach {side min_max} {setup max hold min} {
  set counts [dict create]
  set ends [find_timing_paths -path_delay $min_max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  foreach end $ends {
    set key "[region [get_property $end startpoint]]>[region [get_property $end endpoint]]"
    dict incr counts $key
  }
  result ${side}_violators [llength $ends]
  result ${side}_violators_by_region [list $counts]
}

# Pulse width
report_check_types -min_pulse_width -violators -digits 1 > $reports/pulse_width.rpt
set handle [open $reports/pulse_width.rpt]
result pulse_width_violators [regexp -all {VIOLATED} [read $handle]]
close $handle

result done 1
close $results
note "done"
