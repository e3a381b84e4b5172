# ==============================================================================
# bsu_shift.sdc  Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set clk_registers  [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]

# The tester drives both clocks from one source during shift, and no chain
# crosses clocks. In a capture cycle it pulses one clock only, so data
# between the registers of clk and those of ring_clk never launches and
# captures in one pulse. That crossing keeps the bounds of the func
# constraints: its data is bounded against its synchronized request, and hold
# has no meaning between the clocks, whose trees differ by about 5 ns of
# insertion (run F1). The bounds name registers, not clocks, so that
# scan_en, which the tester drives in clk's timing, stays timed to the
# registers of ring_clk for setup and hold.
set_max_delay 13.333 -ignore_clock_latency -from $clk_registers -to $ring_registers
# Crossing from the ring side, bounded as above.
set_max_delay 13.333 -ignore_clock_latency -from $ring_registers -to $clk_registers
# Hold has no meaning between the two clocks' registers, as above.
set_false_path -hold -from $clk_registers -to $ring_registers
# Hold has no meaning between the two clocks' registers, as above.
set_false_path -hold -from $ring_registers -to $clk_registers

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The tester holds test_mode high in shift, which bypasses the reset
# synchronizers and deselects the macros. scan_en stays a timed input.
set_case_analysis 1 [get_ports test_mode]

source constraints/bsu_common.sdc

# ------------------------------------------------------------------------------
# Port budgets on clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs  [get_ports {pk_valid pk_data[*] pc_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pk_ready pc_valid pc_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -min 0.0  $core_inputs
set_input_delay  {*}$core -max 20.0 $core_inputs
set_output_delay {*}$core -min 0.0  $core_outputs
set_output_delay {*}$core -max 20.0 $core_outputs

# ------------------------------------------------------------------------------
# Port budgets on ring_clk
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]

set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_input_delay  {*}$ring -max 20.0 $ring_inputs
set_output_delay {*}$ring -min 0.0  $ring_outputs
set_output_delay {*}$ring -max 20.0 $ring_outputs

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
# Scan enable
# ------------------------------------------------------------------------------

# scan_en reaches the registers of both clocks from the tester's clk timing.
set_input_delay {*}$core -min 0.0  [get_ports scan_en]
set_input_delay {*}$core -max 20.0 [get_ports scan_en]
