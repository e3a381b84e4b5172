# ==============================================================================
# bsu.toml  Sign-off configuration of the bsu block
# ==============================================================================

include = ["signoff/bsu.limits.toml", "signoff/bsu_power.toml"]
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
# Power
# ------------------------------------------------------------------------------

# The feed points at both ends of every met5 pin are generated from the routed
# database into signoff/bsu_power.toml.
[power]
mode     = "func"
workload = "test=workload"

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

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
modes  = ["shift"]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
reason = "In test mode the reset synchronizers are bypassed so that the tester drives both resets, which it holds steady while the chains shift."

[[crossing]]
modes  = ["func"]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.meta"]
reason = "Outside pin, asserted and released through a two-stage synchronizer on clk."

[[crossing]]
modes  = ["func"]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.meta"]
reason = "Outside pin, asserted and released through a two-stage synchronizer on ring_clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "Request and acknowledge of the four-phase command handshake."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_sync.q", "u_core_reset.rst_n_late", "u_ring_reset.u_sync.q", "u_ring_reset.rst_n_late"]
reason = "Each side of the handshake sees the other side's reset through a two-stage synchronizer and returns to idle. That reset is asserted while the second and third stages of its own synchronizer both hold it, so it changes once for each edge of a reset of the minimum length."

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.bundle_write", "u_cdc.bundle_addr", "u_cdc.bundle_wdata"]
reason = "Command bundle, held while the request is high and captured when the synchronized request rises."

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.bundle_refused", "u_cdc.bundle_rdata"]
reason = "Response bundle, held while the acknowledge is high and captured when the synchronized acknowledge rises."

# ------------------------------------------------------------------------------
# Rebuilt files
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/bsu_power.toml"
built     = "build/bsu/bsu_power.toml"
