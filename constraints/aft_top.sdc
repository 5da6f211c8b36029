# aft_top timing constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode
# The flow reads this file alone (mode flow) and leaves scan_en and test_mode free, so that
# the shift paths get hold repair. The sign-off mode files set sdc_mode before sourcing it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift}} {
  error "aft_top.sdc: unknown mode $sdc_mode"
}

# Clocks
# core_clk and mesh_clk are asynchronous. They meet only in the mesh crossing, whose paths
# are bounded below, so the clocks are not put in groups.
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set mesh_period 10000
} else {
  set core_period 1250
  set mesh_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
# The slices' timing views are written at every corner and take the common derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The configuration SRAMs have only a typical Liberty view, so they are derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Budgets outside the block
# Functional budgets count from the mean clock arrival at the block's registers. In scan
# shift every port gets 60% of the period for inputs and 65% for outputs, as at the slice.
if {$sdc_mode eq "shift"} {
  set request_input [expr {0.60 * $core_period}]
  set response_output [expr {0.65 * $core_period}]
  set credit_output [expr {0.65 * $core_period}]
  set flit_input [expr {0.60 * $mesh_period}]
  set flit_credit_output [expr {0.65 * $mesh_period}]
} else {
  set request_input 450
  set response_output 500
  set credit_output 550
  set flit_input 500
  set flit_credit_output 500
}
set core_outside [at_mean_arrival core_clk]
set mesh_outside [at_mean_arrival mesh_clk]

# Scheduler interface
set request_inputs [get_ports {sched_req*_valid sched_req*_data*}]
set_input_delay {*}$core_outside -max $request_input $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set response_outputs [get_ports {sched_req*_ready sched_rsp*_valid sched_rsp*_data*}]
set_output_delay {*}$core_outside -max $response_output $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs
set credit_outputs [get_ports {sched_cred*_valid sched_cred*_data*}]
set_output_delay {*}$core_outside -max $credit_output $credit_outputs
set_output_delay {*}$core_outside -min 0 $credit_outputs

# Mesh channel
set flit_inputs [get_ports {mesh_flit_valid mesh_flit_data*}]
set_input_delay {*}$mesh_outside -max $flit_input $flit_inputs
set_input_delay {*}$mesh_outside -min 0 $flit_inputs
set_output_delay {*}$mesh_outside -max $flit_credit_output [get_ports mesh_flit_credit]
set_output_delay {*}$mesh_outside -min 0 [get_ports mesh_flit_credit]

# Scan chains
# Chains 0 to 18 are on core_clk and chain 19 on mesh_clk. In every mode scan_in gets 60%
# of its clock's period outside the block and scan_out 65%.
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set mesh_scan_in [get_ports {scan_in[19]}]
set mesh_scan_out [get_ports {scan_out[19]}]
set core_scan_in [delete_from_list $core_scan_in $mesh_scan_in]
set core_scan_out [delete_from_list $core_scan_out $mesh_scan_out]
set_input_delay {*}$core_outside -max [expr {0.60 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$mesh_outside -max [expr {0.60 * $mesh_period}] $mesh_scan_in
set_input_delay {*}$mesh_outside -min 0 $mesh_scan_in
set_output_delay {*}$mesh_outside -max [expr {0.65 * $mesh_period}] $mesh_scan_out
set_output_delay {*}$mesh_outside -min 0 $mesh_scan_out

# Test controls
if {$sdc_mode eq "flow"} {
  # In the flow scan_en and test_mode are free, so that the shift paths get hold repair.
  # They change only between test phases, at the shift period, so they are launched by a
  # virtual clock of that period. As core_clk inputs they would be held to the 250 ps
  # between the closest core and mesh edges at the mesh chain's flops.
  create_clock -name test_clk -period 10000
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay -clock test_clk -max 0 $test_controls
  set_input_delay -clock test_clk -min 0 $test_controls
  # The virtual clock has no insertion delay, so after the tree every SE pin would read the
  # tree's latency as a hold miss (-635 ps, 6,979 endpoints). Their hold is left out of the
  # flow. Sign-off holds both controls by case analysis in each of its modes.
  set_false_path -hold -from $test_controls
}

# Resets
# core_rst_n and mesh_rst_n are asynchronous and reach only the reset synchronizers. Their
# delay is bounded by one period of the faster clock, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mesh_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mesh_rst_n}]

# Mesh crossing
# Registers are found by name. A pattern that finds none stops the read, because an empty
# -from or -to would widen the exception.
proc crossing_registers {pattern} {
  set registers [get_cells -hierarchical $pattern]
  if {![llength $registers]} {
    error "aft_top.sdc: no register matches $pattern"
  }
  return $registers
}
set write_gray_sync [crossing_registers *u_mesh_fifo*u_write_sync*meta*]
set read_gray_sync [crossing_registers *u_mesh_fifo*u_read_sync*meta*]
set storage [crossing_registers *u_mesh_fifo*storage_q*]
set head_data [crossing_registers *u_mesh_fifo*head_data*]
set ready_sync [crossing_registers *u_init_credit*u_ready_sync*meta*]

# The Gray write pointer changes one bit at a time into the core synchronizer. Bounding it
# to one mesh period keeps the bits' skew under one pointer step. The pointer is named by
# its clock, because synthesis merges its top bit with the binary count's.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mesh_clk] -to $write_gray_sync
set_false_path -hold -from [get_clocks mesh_clk] -to $write_gray_sync

# The Gray read pointer crosses to the mesh synchronizer under the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $read_gray_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_gray_sync

# An entry is copied into the head register only after its write pointer has passed the
# core synchronizer, and it is not written again before its release has crossed back.
# One mesh period on the storage to head path keeps the copy inside that window.
set_max_delay 1000 -ignore_clock_latency -from $storage -to $head_data
set_false_path -hold -from $storage -to $head_data

# The core ready level reaches the mesh domain through a two-flop synchronizer and needs
# only a bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $ready_sync
set_false_path -hold -from [get_clocks core_clk] -to $ready_sync
