# Checks on a placed database: constraints, macros and supplies
# Findings are printed as CHECK lines, which check_flow.py reads from the log.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Constraints
# The flow's own files, read here afresh: a warning while reading them is
# a constraint that matches nothing, and check_flow.py fails on it.
puts "CHECK begin constraints"
foreach sdc $::env(AFT_SDC_FILES) {
  read_sdc $sdc
}
puts "CHECK end constraints"
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  > $::env(REPORTS_DIR)/ci_check_setup.rpt
set handle [open $::env(REPORTS_DIR)/ci_check_setup.rpt]
set findings [string trim [read $handle]]
close $handle
puts "CHECK setup [expr { $findings == "" ? 0 : [llength [split $findings "\n"]] }] lines"

# Macros: inside the core, on the manufacturing grid, upright or mirrored, apart
set grid [expr { round([$tech getManufacturingGrid]) }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if { ![$inst isPlaced] } {
    puts "CHECK macro $name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "CHECK macro $name lies outside the core"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    puts "CHECK macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    puts "CHECK macro $name is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set o [$other getBBox]
    if { [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax]
         && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax] } {
      puts "CHECK macro $name overlaps [$other getName]"
    }
  }
}
puts "CHECK macros [llength $macros] checked"

# Supplies: every supply pin on a net of its kind, and grids that hold together
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind != "POWER" && $kind != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $kind } {
      incr open_pins
      if { $open_pins <= 20 } {
        puts "CHECK supply [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if { $open_pins > 20 } {
  puts "CHECK supply [expr { $open_pins - 20 }] more supply pins are open"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [llength [$net getBTerms]] == 0 } {
    puts "CHECK supply net [$net getName] has no pin"
  }
  if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
    puts "CHECK supply net [$net getName] grid: $message"
  }
}
puts "CHECK done"
