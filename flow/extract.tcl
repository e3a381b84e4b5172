# ==============================================================================
# extract.tcl  Parasitics of a routed database
# ==============================================================================

source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_stage $::env(DATABASE)
set_propagated_clock [all_clocks]

# The platform's rules hold one process corner, which serves both timing
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
puts [format "extract: %s, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $::env(DATABASE) \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
