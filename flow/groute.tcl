# ==============================================================================
# groute.tcl  Global routing, incremental repair and antenna repair
# ==============================================================================

source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_stage $build/cts.odb

# A tie cell beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Clock nets keep the default rule. With twice the spacing on every clock
# net, global routing kept some overflow after its 50 passes and then took
# the rule off one net at a time, each time with another 50 passes
# (GRT-0273, trial T12). With the rule on the 270 trunk nets only, it
# converged, but every repeater of the electrical repair then ran maze passes
# of the incremental global route (run F8, stopped after 35 minutes in
# repair_design, where run F6 took 5).

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Met1 and met2 are derated for the cells' pins and the met1 rails. With
# 0.10 on both, the detailed router's first pass left 174,000 markers, most of
# them met1 shorts; with 0.30 and 0.25 global routing kept 1,474 overflows in
# the middle of the central channel.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set congestion_report $build/groute_congestion.rpt
global_route -congestion_report_file $congestion_report -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
puts [format "groute: after routing, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# ------------------------------------------------------------------------------
# Incremental repair
# ------------------------------------------------------------------------------

# Routed wires turn some slacks bad. Repair runs on the routed parasitics,
# and only the nets that legalization then moves are routed again. The
# congestion passes take some nets far round the middle of the block, so
# repair_design buffers them again before timing repair (five minutes here).
# repair_design legalizes its buffers within 500 sites, and a wire buffer
# that it puts deep inside the exclusive ring region cannot leave it
# (DPL-0036). The stage then legalizes with the wider reach used after the
# tree and repeats the repair on what is left.
# The router's incremental passes inside the repair can also stop it on
# GRT-0232 (congestion too high, run F8); the stage then goes on with what
# the repair has done, and the ECO stage repairs the rest on extracted
# parasitics.
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    puts "groute: repair_design stopped ($message); legalized with a wider reach and repeated"
    detailed_placement -max_displacement {1000 1000}
    if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
        puts "groute: repair_design stopped again ($message)"
    }
}
estimate_parasitics -global_routing
puts [format "groute: after repair_design, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
# The antenna repair below reroutes nets round the central channel and
# loads them with diodes, which cost 1.6 ns on F8's block (-0.042 ns after
# this repair, -1.658 ns at the stage's end). Setup is therefore repaired to
# a margin of 0.5 ns, which ended the stage at -0.311 ns on F9's tree
# (trial T21: 629 cells resized and 92 buffers added, 39 minutes at 6
# threads against 24 at 8).
set setup_margin 0.5
set hold_margin  0.05
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
}
global_route -start_incremental
# As after the tree: a repair buffer inside the exclusive ring region may have
# to move out by up to half the region's width.
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -congestion_report_file $build/groute_congestion_repair.rpt
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes go in after timing repair: repair_timing stops on EST-0104
# (inconsistent parasitics state) once repair_antennas has run in the session.
# Their load, which cost 0.39 ns of setup in R5, is repaired in the ECO stage
# on extracted parasitics. The margin leaves room for the detailed router's
# longer wires.
# The repair legalizes its diodes within 500 sites. A diode for a net of
# the exclusive ring region cannot stay inside it and stopped the stage on
# DPL-0036 (run F8, 9 of 11,311 diodes), so the diodes are then legalized
# with the wider reach used after the tree.
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30} message]} {
    puts "groute: repair_antennas stopped ($message); diodes legalized with a wider reach"
    detailed_placement -max_displacement {1000 1000}
}
check_placement -verbose
connect_supplies

# The detailed routing stage repairs what is left
check_antennas -report_file $build/groute_antennas.rpt

estimate_parasitics -global_routing
write_db $build/groute.odb
report_stage groute
