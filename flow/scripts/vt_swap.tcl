# Threshold-voltage ECO on a routed database
#
# Swaps cells between the RVT and LVT flavours of one footprint. In the
# kit's LEF the two flavours differ only in their implant layers (RVTN and
# RVTP against LVTN and LVTP), so every wire, via and patch stays as routed
# and no router runs. Timing is read on the sign-off command's own
# extraction of the source database (VT_SPEF_DIR: SS.spef, TT.spef,
# FF.spef), which a swap leaves valid: the nets are the same, and OpenSTA
# takes the pin capacitance from the new cell.
#
# Setup: every RVT cell on a path of the functional mode under
# VT_SETUP_MARGIN (ps) at any corner goes to LVT, clock-tree cells aside,
# in passes until no such path has an RVT cell left.
# Hold: on each path under VT_HOLD_MARGIN (ps) at any corner, the LVT cell
# with the most setup slack at its output, if that is over VT_SETUP_GUARD
# (ps), goes to RVT, one a path a pass.
#
# Reads 6_1_fill.odb of VT_SOURCE; writes 6_1_fill.odb and the SDC files
# into this run's results, for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_SOURCE)/6_1_fill.odb
# Parasitics before the constraints, as sign-off reads them: the port
# budgets take as reference the register nearest the mean clock arrival
# when the SDC is read, and with no wire read yet that register lies apart
# from the routed mean. Read the other way round, route 4's ECO 1 timed at
# -37.2 ps setup and -24.1 ps hold where sign-off timed -16.5 ps and
# passing hold.
foreach corner $::env(CORNERS) {
  set spef $::env(VT_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
  if { ![file exists $spef] } {
    utl::error FLW 990 "No parasitics for corner $corner: $spef is missing."
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
foreach sdc $::env(VT_SDC_FILES) {
  source $sdc
}

set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set setup_guard $::env(VT_SETUP_GUARD)
set block [ord::get_db_block]

# Worst slack of each corner from its worst path: sta::worst_slack_scene
# read -494 ps at SS after swaps of registers where no path missed
proc report_slack { tag } {
  foreach corner $::env(CORNERS) {
    set line "$tag, $corner:"
    foreach {side word} {max setup min hold} {
      set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      if { $ends == {} } {
        utl::error FLW 996 "No $word path at corner $corner."
      }
      # One path a group, worst first
      set slack [[lindex $ends 0] slack]
      # OpenSTA gives a path's slack in seconds
      append line [format " %s %.1f ps" $word [expr { $slack * 1e12 }]]
    }
    utl::info FLW 991 $line
  }
}

# The other flavour's cell of a cell, or "" where the kit has none
proc twin { master flavour } {
  if { ![regexp {^(.*_ASAP7_75t_)([RL])$} $master -> stem own] || $own == $flavour } {
    return ""
  }
  set cells [get_lib_cells -quiet */${stem}${flavour}]
  if { $cells == {} } {
    return ""
  }
  return ${stem}${flavour}
}

# Pins of the clock network (sta::is_clock) are left out of a path's cells:
# a path's pins run from the clock's source when the clock is propagated, and
# buffers that insert_buffer put on the tree have nets of type SIGNAL, so the
# nets' type can't tell them. A cell with an output on the clock network
# (a clock gate: its enable ends paths) is left too.
proc drives_clock { name } {
  if { ![info exists ::drives_clock($name)] } {
    set ::drives_clock($name) 0
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"] {
      if { [sta::is_clock $pin] } {
        set ::drives_clock($name) 1
      }
    }
  }
  return $::drives_clock($name)
}

# Cells on the data part of a path, launching register included, in order
proc path_cells { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if { [sta::is_clock $pin] } {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    if { $term == "NULL" } {
      continue
    }
    set name [[$term getInst] getName]
    if { [lsearch -exact $cells $name] < 0 && ![drives_clock $name] } {
      lappend cells $name
    }
  }
  return $cells
}

proc swap { name flavour } {
  set inst [$::block findInst $name]
  set new [twin [[$inst getMaster] getName] $flavour]
  if { $new == "" } {
    return 0
  }
  replace_cell $name $new
  return 1
}

# Worst setup slack (ps) over every output of a cell, all corners
proc output_setup_slack { name } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if { $slack != "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

report_slack "before"
report_checks -path_delay max -group_path_count 3 -digits 1 -format end
report_checks -path_delay min -group_path_count 3 -digits 1 -format end

# Slew (VT_SLEW_LIMIT, ps, when set): the driver of every pin over the limit
# at any corner goes to LVT, whose stronger drive gives a sharper edge; the
# wire's own share of the slew stays.
set to_lvt {}
# Drivers that the slew step took to LVT, and the cells named in VT_TO_LVT,
# stay there in the hold step
set slew_cells {}

# VT_TO_LVT: cells taken to LVT by name, on paths that the level's own
# constraints pass and that timing across the hierarchy misses. Flat timing
# of slice ECO 8 with top route 4 ECO 3 read -15.3 ps at SS on the scan
# inputs into the slices' port registers (chains of BUFx2 RVT hold buffers
# inside each slice, whose budget counts from the slice registers' clock,
# 219 ps ahead of the top's), and -11.9 ps on the core reset through the
# top's RVT repair buffers into u_slice3's reset register.
if { [env_var_exists_and_non_empty VT_TO_LVT] } {
  set named 0
  foreach name $::env(VT_TO_LVT) {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 998 "VT_TO_LVT names $name, which the block doesn't have."
    }
    set master [[$inst getMaster] getName]
    if { [string match *_ASAP7_75t_L $master] } {
      utl::error FLW 999 "VT_TO_LVT names $name, which is LVT already ($master)."
    }
    if { ![swap $name L] } {
      utl::error FLW 1000 "VT_TO_LVT names $name ($master), which has no LVT twin."
    }
    dict set slew_cells $name 1
    lappend to_lvt $name
    incr named
  }
  utl::info FLW 1001 "$named cells named in VT_TO_LVT to LVT."
  report_slack "named"
}
if { [env_var_exists_and_non_empty VT_SLEW_LIMIT] } {
  set drivers {}
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if { [sta::is_clock $pin] } {
      continue
    }
    set slew 0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if { $value != "" && $value > $slew } {
        set slew $value
      }
    }
    if { $slew <= $::env(VT_SLEW_LIMIT) } {
      continue
    }
    incr over
    set net [get_nets -quiet -of_objects $pin]
    if { $net == {} } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set term [sta::sta_to_db_pin $driver]
      if { $term != "NULL" && ![drives_clock [[$term getInst] getName]] } {
        dict set drivers [[$term getInst] getName] 1
      }
    }
  }
  set swapped 0
  foreach name [lsort [dict keys $drivers]] {
    dict set slew_cells $name 1
    if { [swap $name L] } {
      incr swapped
      lappend to_lvt $name
    }
  }
  utl::info FLW 997 "Slew: $over pins over $::env(VT_SLEW_LIMIT) ps, $swapped of\
    [dict size $drivers] drivers to LVT."
}

for { set pass 1 } { $pass <= 12 } { incr pass } {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set cells {}
  foreach end $ends {
    foreach name [path_cells $end] {
      set inst [$block findInst $name]
      if { [twin [[$inst getMaster] getName] L] != "" && ![dict exists $cells $name] } {
        dict set cells $name 1
      }
    }
  }
  set swapped 0
  foreach name [lsort [dict keys $cells]] {
    incr swapped [swap $name L]
    lappend to_lvt $name
  }
  utl::info FLW 992 "Setup pass $pass: [llength $ends] paths under $setup_margin ps,\
    $swapped cells to LVT."
  if { $swapped == 0 } {
    break
  }
}
report_slack "setup"

set to_rvt {}
for { set pass 1 } { $pass <= 12 } { incr pass } {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  # Each path's cells first: a swap updates the timing, which frees the paths
  set paths {}
  foreach end $ends {
    lappend paths [path_cells $end]
  }
  set swapped 0
  set stuck 0
  foreach cells $paths {
    set best ""
    set best_slack $setup_guard
    foreach name $cells {
      set inst [$block findInst $name]
      if { [twin [[$inst getMaster] getName] R] == "" || [dict exists $slew_cells $name] } {
        continue
      }
      set slack [output_setup_slack $name]
      if { $slack > $best_slack } {
        set best $name
        set best_slack $slack
      }
    }
    if { $best == "" } {
      incr stuck
      continue
    }
    incr swapped [swap $best R]
    lappend to_rvt $best
  }
  utl::info FLW 993 "Hold pass $pass: [llength $ends] paths under $hold_margin ps,\
    $swapped cells to RVT, $stuck with no LVT cell over $setup_guard ps of setup slack."
  if { $swapped == 0 } {
    break
  }
}
report_slack "hold"
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
report_check_types -max_slew -max_capacitance -violators -digits 3

set lvt [llength [lsort -unique $to_lvt]]
set rvt [llength [lsort -unique $to_rvt]]
utl::info FLW 994 "$lvt cells swapped to LVT for setup, $rvt to RVT for hold."
set list [open $::env(RESULTS_DIR)/vt_swaps.txt w]
foreach name [lsort -unique $to_lvt] {
  puts $list "$name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort -unique $to_rvt] {
  puts $list "$name [[[$block findInst $name] getMaster] getName]"
}
close $list

if { [env_var_exists_and_non_empty VT_DRY_RUN] } {
  exit
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(VT_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(VT_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
