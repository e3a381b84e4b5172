# ==============================================================================
# flow_ci_damage.tcl  Placed-layout faults that the flow check must reject
# ==============================================================================

set block [ord::get_db_block]

# Macro moved off the manufacturing grid and onto its neighbour
set macro [$block findInst u_tile1_slot0.u_macro]
lassign [$macro getOrigin] x y
$macro setPlacementStatus PLACED
$macro setOrigin [expr {$x - 61001}] $y
$macro setPlacementStatus FIRM

# One register loses its clock and one cell its supply
set unclocked 0
set unpowered 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {!$unclocked && $clock ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        $clock disconnect
        set unclocked 1
    }
    set power [$inst findITerm VPWR]
    if {!$unpowered && $power ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
        $power disconnect
        set unpowered 1
    }
}
