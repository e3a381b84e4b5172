# ==============================================================================
# eco_logic.tcl  Width rule logic as generic gates
# ==============================================================================

yosys -import
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/bsu_eco"}]

read_slang --top bsu_eco_logic eco/eco_logic.sv
hierarchy -check -top bsu_eco_logic

# Gates stay generic, so that the patch stage can cut them at nets of the
# start database before it maps what is left. The width compares read
# registers of stage U and sit beside its subtraction, so their carries take
# Yosys's default lookahead map rather than the flow's Kogge-Stone, which
# the floor compare of stage M needed when it read the scale's multiplier.
synth -top bsu_eco_logic -flatten -noabc
opt -purge
splitnets -ports
tee -o $build/eco_logic.rpt stat
write_verilog -noattr -noexpr -nohex -nodec $build/eco_logic.v
