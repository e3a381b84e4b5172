# ==============================================================================
# settings.tcl  Kit views, corners and shared flow settings
# ==============================================================================

set threads         8
set top             bsu
set build           [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/bsu"}]

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set pdk             $::env(PDK_ROOT)/sky130A
set cell_lib_dir    $pdk/libs.ref/sky130_fd_sc_hd/lib
set platform_dir    $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef        $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set tracks_info     $pdk/libs.tech/openlane/sky130_fd_sc_hd/tracks.info

set site            unithd
set tap_cell        sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance    14
set tie_cell        sky130_fd_sc_hd__conb_1
set driver_cell     sky130_fd_sc_hd__buf_4
set dont_use        {*probe* *lpflow* *__edfxtp* *__edfxbp*}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time copies made by scripts/flow_views.sh: the LEF gains antenna gate
# area on inputs, and the Liberty loses the 0.04 ns pin slew limit.
set sram            sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef        $build/views/$sram.lef
set sram_lib        $build/views/${sram}_TT_1p8V_25C.lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

set corners         {slow fast}
set corner_lib(slow) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers   met1-met4
set clock_layers    met3-met4
set grid_layers     {met4 met5}

# ------------------------------------------------------------------------------
# Session setup, used by every OpenROAD stage
# ------------------------------------------------------------------------------

proc read_lefs {} {
    global tech_lef cell_lef sram_lef
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
}

proc read_libraries {} {
    global corners corner_lib sram_lib
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $corner_lib($corner)
        read_liberty -corner $corner $sram_lib
    }
}

# Layer values as the sky130hd platform correlated them with extracted
# layouts. Signal wires are estimated on met2 and clock wires on met3.
proc set_parasitics_estimate {} {
    set_layer_rc -layer li1  -capacitance 1.499e-04   -resistance 7.176e-02
    set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
    set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
    set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
    set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
    set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
    set_layer_rc -via mcon -resistance 9.249146e-03
    set_layer_rc -via via  -resistance 4.5e-03
    set_layer_rc -via via2 -resistance 3.368786e-03
    set_layer_rc -via via3 -resistance 0.376635e-03
    set_layer_rc -via via4 -resistance 0.00580e-03
    set_wire_rc -signal -layer met2
    set_wire_rc -clock  -layer met3
}

# Every cell's supply pins, macros' too, join the block's two nets. Run again
# after any step that adds cells.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}
