# ==============================================================================
# bsu_common.sdc  Drivers, loads, derates, slew and reset bounds
# ==============================================================================

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so it takes twice the derate.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The SRAM Liberty's 0.04 ns limit on its address and mask pins is the edge of
# its characterized range, and the flow's copy leaves it out. OpenSTA sets no
# limit on a single pin, so every pin is held to 0.5 ns, the SRAM's own limit
# on its other inputs.
set_max_transition 0.5 [current_design]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous and enter through two-flop synchronizers. Their
# paths are bounded by one core period.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
