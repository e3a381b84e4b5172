# ==============================================================================
# changed_registers.txt  Existing endpoints whose next state the ECO changes
# ==============================================================================
# One name pattern a line, then the reason. A pattern matches the register
# names of the netlist (the $_DFF_ suffix included) or a macro pin given as
# INSTANCE/PIN, and * is the only wildcard. Registers that are new in the
# patched netlist are found by name and need no line.

# Halo engine, stage W
u_halo_engine.write_data0[1]$*    Removed bit, now the threshold compare AND the width match
u_halo_engine.write_data1[1]$*    Removed bit, now the threshold compare AND the width match
u_halo_engine.write_data0[9]$*    Amplitude bit 0, now ORed with the floor
u_halo_engine.write_data1[9]$*    Amplitude bit 0, now ORed with the floor
u_halo_engine.kill_valid[*]$*     Kill only for a slot that the width rule removes

# Register ring read-back
u_cdc.bundle_rdata[0]$*           Read value gains cfg_width_window at address 0x003
u_cdc.bundle_rdata[1]$*           Read value gains cfg_width_window at address 0x003
u_cdc.bundle_rdata[2]$*           Read value gains cfg_width_window at address 0x003
u_cdc.bundle_rdata[3]$*           Read value gains cfg_width_window at address 0x003

# Tile macros, port-0 data bit 0
u_tile*_slot*.u_macro/din0[0]     The engine's attenuated bit in HALO, in place of the tie
