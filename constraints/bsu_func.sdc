# ==============================================================================
# bsu_func.sdc  Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 50.0   [get_ports ring_clk]
set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode is held low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is never enabled in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/bsu_common.sdc

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing is a synchronized request
# or acknowledge, or bundled data that is held until acknowledged, so one core
# period bounds the data against its request.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossing from the ring side, bounded as above.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Port budgets on clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Peak-record link, west edge
set_input_delay  {*}$core -min 0.0 [get_ports {pk_valid pk_data[*]}]
set_input_delay  {*}$core -max 8.7 [get_ports {pk_valid pk_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports pk_ready]
set_output_delay {*}$core -max 8.7 [get_ports pk_ready]

# Point-cloud link, east edge
set_input_delay  {*}$core -min 0.0 [get_ports pc_ready]
set_input_delay  {*}$core -max 6.0 [get_ports pc_ready]
set_output_delay {*}$core -min 0.0 [get_ports {pc_valid pc_data[*]}]
set_output_delay {*}$core -max 6.0 [get_ports {pc_valid pc_data[*]}]

# ------------------------------------------------------------------------------
# Port budgets on ring_clk
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The resets are asynchronous and bounded in bsu_common.sdc. A zero delay on
# the reset's own clock gives that bound a launch point, so that the first
# synchronizer stage counts as constrained. The delay takes no reference pin,
# so the reset launches at the ideal edge and not after the tree's latency,
# which the bound's -ignore_clock_latency would not give back.
set_input_delay 0.0 -clock clk      [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains carry their shift-mode budgets here only to give every scan port
# a clock.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -min 0.0  $scan_core_inputs
set_input_delay  {*}$core -max 20.0 $scan_core_inputs
set_output_delay {*}$core -min 0.0  $scan_core_outputs
set_output_delay {*}$core -max 20.0 $scan_core_outputs
set_input_delay  {*}$ring -min 0.0  [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -max 20.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -min 0.0  [get_ports {scan_out[7]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[7]}]

# Scan data only moves with scan_en high, which this mode never has.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out carries only shift data, which this mode never uses.
set_false_path -to [get_ports {scan_out[*]}]
