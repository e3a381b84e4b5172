# ==============================================================================
# droute.tcl  Detailed routing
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

# Diodes come from the global-route stage only. In run R11 each round of
# repair after the detailed route cost about 50 minutes of routing and raised
# the markers from 1,052 to 2,362, so no round runs here and the nets over
# the rule are reported and counted.
set rounds 0
check_antennas -report_file $build/droute_antennas.rpt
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
