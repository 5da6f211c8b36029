# Targets of a slice ECO's repair on the slice's data inputs, beyond the
# slice's constraints (eco.tcl sources this ahead of the repair as
# ECO_REPAIR_TCL and reads the constraints again after it).
#
# The slice's constraints give each data input 60% of the period outside,
# from the mean clock arrival at the slice's registers, and 0 for hold. At
# the top, a path into a slice also has the top's wire and buffer from the
# driving register or port to the slice pin, and the top clocks the slice's
# port registers about 30 ps after its own (SLICE_CLOCK_LAG), which gives
# such a path setup and takes hold from it. Where the top's share is longer
# than the lag, the slice's own run passes a path that the flat timing
# fails. The scan inputs come from the top's ports with only a buffer
# between, where the other inputs come from the top's registers: on chain 9's
# slice vt 2 the slice's own run read +40.3 ps of setup at SS and +27.9 ps of
# hold at FF on scan_in[3], and the flat timing of the pair -32.2 ps
# (scan_in[3] into u_slice0) and -0.8 ps (scan_in[7], the same pin of
# u_slice1). Every other input had 113 ps of setup or more there, and
# passed the flat timing.
#
#   ECO_INPUT_PORTS: the inputs, as patterns (all data inputs if unset)
#   ECO_INPUT_SETUP_MARGIN (ps): they arrive this much later for setup
#   ECO_INPUT_HOLD_MARGIN (ps): and this much earlier for hold
foreach name {ECO_INPUT_SETUP_MARGIN ECO_INPUT_HOLD_MARGIN} {
  if { ![info exists ::env($name)] || ![string is double -strict $::env($name)] } {
    utl::error FLW 1055 "eco_input_margins.tcl needs $name in ps."
  }
}
# The slice's SDC leaves these in the session that sourced it
foreach name {outside core_period slice_data_inputs} {
  if { ![info exists ::$name] } {
    utl::error FLW 1056 "eco_input_margins.tcl: the constraints set no $name; read the slice's SDC first."
  }
}
set data_inputs [delete_from_list $::slice_data_inputs [get_ports {scan_en test_mode}]]
if { [env_var_exists_and_non_empty ECO_INPUT_PORTS] } {
  set data_inputs [get_ports $::env(ECO_INPUT_PORTS)]
  if { [llength $data_inputs] == 0 } {
    utl::error FLW 1059 "ECO_INPUT_PORTS ($::env(ECO_INPUT_PORTS)) matches no port."
  }
}
set_input_delay {*}$::outside -max [expr { 0.60 * $::core_period + $::env(ECO_INPUT_SETUP_MARGIN) }] $data_inputs
set_input_delay {*}$::outside -min [expr { -$::env(ECO_INPUT_HOLD_MARGIN) }] $data_inputs
utl::info FLW 1057 "Repair targets on [llength $data_inputs] inputs:\
  setup $::env(ECO_INPUT_SETUP_MARGIN) ps and hold $::env(ECO_INPUT_HOLD_MARGIN) ps beyond the constraints."
