# ==============================================================================
# eco_damage.tcl  Changed database with a macro moved, for eco_check
# ==============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro moved 10 um to the right
set macro [$block findInst u_tile0_slot0.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 10 * $dbu}] $y
$macro setPlacementStatus FIRM

# A new flop moved onto a clock net of its own
set flop [$block findInst {u_halo_engine.cand_width\[0\]$_DFFE_PP_}]
set clock [odb::dbNet_create $block eco_damage_clock]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock

write_db $::env(OUTPUT)
