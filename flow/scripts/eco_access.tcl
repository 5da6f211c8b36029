# Sourced by eco.tcl when ECO_ACCESS_PINS is set, on the database that it
# saved after its global route: the router had stopped with DRT-1231 (a pin
# without access point) on a cell that the ECO had not touched. The nets on
# every signal pin of each cell named in ECO_ACCESS_PINS (a file of the
# failing pins, one a line, gathered from the logs by flow/eco_retry.mk) lose
# their wires, as for DRT-1231 in the note on closing; eco.tcl then routes
# again. The clock pin's net keeps its wires: it is the tree's, under its own rule.
set block [ord::get_db_block]
set handle [open $::env(ECO_ACCESS_PINS)]
set pins [split [string trim [read $handle]] "\n"]
close $handle
if { $pins == {} } {
  utl::error FLW 1035 "ECO_ACCESS_PINS: $::env(ECO_ACCESS_PINS) names no pin."
}
set nets {}
foreach pin $pins {
  set pin [string trim $pin]
  set cut [string last / $pin]
  set inst_name [string range $pin 0 [expr { $cut - 1 }]]
  set inst [$block findInst $inst_name]
  # The router's message escapes a bus bit's brackets; the database may not
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if { $cut < 1 || $inst == "NULL" } {
    utl::error FLW 1036 "ECO_ACCESS_PINS names $pin, whose cell the block doesn't have."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] == "CLOCK" ||
         [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 1037 "[llength $pins] pins without access point: [dict size $nets] nets on their cells,\
  $destroyed wires removed ([join [dict keys $nets] {, }])."
