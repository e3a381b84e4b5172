# ==============================================================================
# bsu.toml  Sign-off configuration of the bsu block
# ==============================================================================

include = "signoff/bsu.limits.toml"
design  = "design.json"

[files]
synth = "build/bsu/synth.v"
odb   = "build/bsu/final.odb"
gds   = "build/bsu/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The layout is made with a copy of the kit's LEF that gives every input an
# antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/bsu/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM Liberty's 0.04 ns slew limit is the edge of its characterized table, which no cell meets at the slow corner. These pins are held to the SDC's 0.5 ns."

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsu_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in at placement and the chains are stitched after it, so the RTL leaves scan_out tied low and scan_in unread."
