# ==============================================================================
# bsu_eco.toml  Sign-off configuration of the changed revision bsu_eco
# ==============================================================================

include = ["signoff/bsu.limits.toml", "signoff/bsu_power.toml"]
design  = "eco/design.json"

# The physical ECO stage writes these from the routed database of bsu
[files]
synth = "build/bsu_eco/synth.v"
odb   = "build/bsu_eco/final.odb"
gds   = "build/bsu_eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The ECO starts from the routed block of bsu. Ports, pins, outline and the
# clock tree stay as they are, and so do met5 and via4, which carry only the
# power grid. Placement is not kept, since it would also refuse the cells
# that legalization may move, so a moved macro shows only in cells_moved.
[frozen]
start  = "build/bsu/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = [
    "u_regs.cfg_width_window*",
    "u_buffer_ctrl.record_width_window*",
    "u_tile*_slot*.dout1_q[0]*",
    "u_halo_engine.cand_width*",
    "u_halo_engine.u_word[0][0]*",
    "u_halo_engine.u_word[1][0]*",
    "u_halo_engine.write_data0[0]*",
    "u_halo_engine.write_data1[0]*",
]
reason = "The 32 flops of the width rule are new sinks on existing clock leaves. Synthesis of bsu removed them, since each had a constant input or no load there."

# Instances added, resized or moved by the ECO
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 400

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The macros come with the database of bsu, which was made with this copy of
# the kit's LEF.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/bsu/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM Liberty's 0.04 ns slew limit is the edge of its characterized table, which no cell meets at the slow corner. These pins are held to the SDC's 0.5 ns."

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The grid is that of bsu, so its feed points are too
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
reason = "Scan flops are swapped in at placement and the chains are stitched after it, so the RTL leaves scan_out tied low and scan_in unread. The ECO stitches its new flops into the existing chains."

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

# Feed points generated again from the changed database must equal those of bsu
[[rebuilt]]
committed = "signoff/bsu_power.toml"
built     = "build/bsu_eco/bsu_power.toml"
