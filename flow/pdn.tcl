# ==============================================================================
# pdn.tcl  Power grid on met1, met4 and met5
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
read_libraries
read_db $build/floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

connect_supplies
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on met1, met4 straps upright and met5 straps across. The met5 straps
# are the block's supply pins.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAM's vccd1 and vssd1 rings stand on met4 at its left and right edges.
# The met5 straps that cross a macro are joined to them.
define_pdn_grid -name sram -macro -cells $sram -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
