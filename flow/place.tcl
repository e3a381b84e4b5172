# ==============================================================================
# place.tcl  Scan replacement, placement and electrical repair
# ==============================================================================

source flow/settings.tcl
source flow/session.tcl
open_stage $build/pdn.odb

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Flops become scan flops before placement so that placed timing carries the
# scan mux. Chains are stitched by location after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Until the chains are stitched, every scan flop takes its enable from scan_en
# and its scan input from its own output, so that no input floats.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    set enable    [$inst findITerm SCE]
    if {$scan_data eq "NULL" || [$scan_data getNet] ne "NULL"} continue
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_loop"]
        [$inst findITerm Q] connect $output
    }
    $scan_data connect $output
    $enable connect $scan_enable
    incr replaced
}
puts "place: $replaced scan flops"
connect_supplies

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Synthesis buffers give way to the placer's own repair.
remove_buffers
buffer_ports

set density 0.50
global_placement -timing_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Long wires to the south pin group, such as the scan chain ends, are cut into
# segments that a buffer drives within the slew limit. The slew margin covers
# the small moves of legalization.
set max_wire_length 800
repair_design -max_wire_length $max_wire_length -slew_margin 10
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/LO]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/HI]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# A tie cell beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
connect_supplies

write_db $build/place.odb
report_stage place
