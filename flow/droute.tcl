# ==============================================================================
# droute.tcl  Detailed routing with antenna repair
# ==============================================================================

source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_stage $build/groute.odb

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The routing layers come from the session's set_routing_layers. The pass
# limit bounds the run time, and markers left after it are counted.
set route_options [list \
    -output_drc           $build/droute_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter      10 \
    -verbose              1]
detailed_route {*}$route_options

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Each round of diodes costs another routing pass, so at most two.
set rounds 0
while {[check_antennas -report_file $build/droute_antennas.rpt] > 0 && $rounds < 2} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
    detailed_route {*}$route_options
    incr rounds
}
connect_supplies

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $build/route.odb

set markers 0
if {[file exists $build/droute_drc.rpt]} {
    set handle [open $build/droute_drc.rpt]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
}
set antennas [check_antennas]
puts "droute: $markers routing violations, $antennas antenna violations, $rounds antenna rounds"
report_design_area
