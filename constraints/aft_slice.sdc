# aft_slice timing constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode
# The flow reads this file alone (mode flow) and leaves scan_en and test_mode free, so that
# the shift paths get hold repair. The sign-off mode files set sdc_mode before sourcing it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift}} {
  error "aft_slice.sdc: unknown mode $sdc_mode"
}

# Clock
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1250
}
create_clock -name core_clk -period $core_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode
if {$sdc_mode eq "func"} {
  # Functional operation holds the scan enable and test mode low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift holds the scan enable and test mode high.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Electrical environment
# The timing views are written without the driving cell, because write_timing_model
# would count it into every arc of the view.
set slice_inputs [all_inputs]
if {!([info exists ::env(AFT_TIMING_VIEW)] && $::env(AFT_TIMING_VIEW))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $slice_inputs
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have only a typical Liberty view, so they are derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Ports
# Every port is registered on both sides. Inputs get 60% of the period outside the slice
# and outputs 65%, measured from the mean clock arrival at the slice's registers.
set slice_data_inputs [delete_from_list $slice_inputs [get_ports clk]]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $slice_data_inputs
set_input_delay {*}$outside -min 0 $slice_data_inputs
set_output_delay {*}$outside -max [expr {0.65 * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Test inputs in the flow
# The flow times scan_en and test_mode against the 1.25 ns clock, but they only switch in
# scan shift (10 ns), where they keep 60% of that period. The flow therefore gives them no
# outside delay, so that repair buffers their fanout for shift hold without chasing a
# functional setup that no sign-off mode has.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
}
