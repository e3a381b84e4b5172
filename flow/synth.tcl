# ==============================================================================
# synth.tcl  Flat synthesis to sky130hd cells
# ==============================================================================

yosys -import
source flow/settings.tcl
source $build/design.tcl

set liberty $corner_lib(slow)
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

read_liberty -lib -overwrite $liberty
read_liberty -lib -overwrite $sram_lib

set slang_args [list --top $design_top --ignore-assertions]
foreach directory $design_include {
    lappend slang_args -I $directory
}
foreach define $design_defines {
    lappend slang_args -D $define
}
if {[info exists ::env(LIST_DEPTH)] && $::env(LIST_DEPTH) ne ""} {
    lappend slang_args -G LIST_DEPTH=$::env(LIST_DEPTH)
}
read_slang {*}$slang_args {*}$design_files
hierarchy -check -top $design_top

# ------------------------------------------------------------------------------
# Register arrays
# ------------------------------------------------------------------------------

# read_slang reads each unpacked array as a memory, whose words synth widens,
# so flip-flops lost the element's index. Mapped first, each element keeps it.
memory_collect
memory_map

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Kogge-Stone carry chains and Booth multipliers, and no full-adder cells:
# the slow corner's full adder takes about 1.2 ns.
synth -top $design_top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------

# Flip-flops are named after the RTL register bit that they hold, so that the
# netlist can be compared register by register.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero

# The script first balances the logic by sums of products and then maps it for
# delay. Mapping alone kept the list's prefix ORs as one long chain.
set period_ps [expr {round(13.333 * 1000)}]
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 0.005"
close $handle
abc -script flow/abc.script -liberty $liberty {*}$dont_use_args -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

tee -o $build/synth_check.rpt check
check -assert -mapped
tee -o $build/synth_cells.rpt stat -liberty $liberty -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
