# ==============================================================================
# floorplan.tcl  Outline, macros, pins, taps and channel blockages
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
read_lefs
read_libraries
read_verilog $build/synth.v
link_design $top
read_sdc constraints/bsu_func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Round up to a multiple of step
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is the one fixed at RTL freeze (block specification, section
# 12.1): 2754.32 x 1836.21 um, 3:2, sized then for 46% starting utilization
# of the frozen netlist. Cells added since fill the same outline; the
# starting utilization is reported here and judged by the floorplan check
# (46% +- 0.5).
set die_width     2754.32
set die_height    1836.21
set core_margin   10.0

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width  0.46
set row_height  2.72
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_rows   [expr {int(($die_height - 2 * $core_y0) / $row_height)}]
set core_sites  [expr {int(($die_width - 2 * $core_x0) / $site_width)}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: starting utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

set handle [open $tracks_info]
while {[gets $handle line] >= 0} {
    lassign $line layer direction offset pitch
    if {$direction eq "X"} {
        set x_track($layer) [list $offset $pitch]
    } else {
        set y_track($layer) [list $offset $pitch]
    }
}
close $handle
foreach layer [array names x_track] {
    make_tracks $layer -x_offset [lindex $x_track($layer) 0] -x_pitch [lindex $x_track($layer) 1] \
                       -y_offset [lindex $y_track($layer) 0] -y_pitch [lindex $y_track($layer) 1]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Tile macros stand in two rows against the west core edge: slot 0 along the
# north edge (R0) and slot 1 along the south edge (MX), buffer b in column b.
# Port 0 then faces the central channel and port-1 read data the die edge.
set channel      [snap_up 60.0 $site_width]
set edge_strip   40.0

# Global routing cells are 15 met2 pitches. The global router blocks the
# upward edge of the highest cell that a macro's obstruction reaches, leaving
# one track for each pin there. An up-facing pin edge therefore lies 0.4 um
# above a cell boundary: the obstructions stop 0.62 um short of the edge and
# end in the cell below, and the cell above the pins keeps its capacity. A
# down-facing edge may lie anywhere.
set gcell        [expr {15 * 0.46}]
set top_inset    0.4

set macro_width  0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set macro_width  [um [[$inst getMaster] getWidth]]
        set macro_height [um [[$inst getMaster] getHeight]]
        break
    }
}

# South row: port-0 edge on top
set south_top [expr {ceil(($core_y0 + $edge_strip + $macro_height - $top_inset) / $gcell) * $gcell + $top_inset}]
set south_y   [expr {$south_top - $macro_height}]

# North row: read-data edge on top
set north_top [expr {floor(($core_y1 - $edge_strip - $top_inset) / $gcell) * $gcell + $top_inset}]
set north_y   [expr {$north_top - $macro_height}]

# Halo model: at the east end of the central channel, half way up, read data
# facing north, with a strip of one channel width to the east core edge for
# its port-1 address pins. Above the middle south macro (run R3) it cut the
# way of every wire between the south row and the engine, which the global
# router could not take round it.
set channel_mid [expr {($south_top + $north_y) / 2.0}]
set halo_top  [expr {ceil(($channel_mid + $macro_height / 2.0 - $top_inset) / $gcell) * $gcell + $top_inset}]
set halo_y    [expr {$halo_top - $macro_height}]
set halo_x    [expr {floor(($core_x1 - $channel - $macro_width) / $site_width) * $site_width}]

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_tile(\d)_slot(\d)\.u_macro$} $name -> buffer slot]} {
        set x [expr {$core_x0 + $buffer * ($macro_width + $channel)}]
        if {$slot == 0} {
            set location [list $x $north_y]
            set orientation R0
        } else {
            set location [list $x $south_y]
            set orientation MX
        }
    } elseif {$name eq "u_halo_model.u_macro"} {
        set location [list $halo_x $halo_y]
        set orientation R0
    } else {
        utl::error FLW 1 "macro $name has no place in the floorplan"
    }
    set location [lmap value $location {expr {round($value * 200) / 200.0}}]
    place_macro -macro_name $name -location $location -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
    puts "floorplan: $name at $location $orientation"
}
if {$placed != 7} {
    utl::error FLW 2 "found $placed macros, expected 7"
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# Soft blockages keep the placer's logic out of the gaps between facing
# macros, which their side pins need for routing. Repair buffers may still go
# there.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set widest_channel [to_dbu 200.0]
set blockages 0
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set x0 [$first xMax]; set x1 [$second xMin]
        set y0 [expr {max([$first yMin], [$second yMin])}]
        set y1 [expr {min([$first yMax], [$second yMax])}]
        if {$x1 > $x0 && $x1 - $x0 <= $widest_channel && $y1 > $y0} {
            [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
            incr blockages
        }
        set y0 [$first yMax]; set y1 [$second yMin]
        set x0 [expr {max([$first xMin], [$second xMin])}]
        set x1 [expr {min([$first xMax], [$second xMax])}]
        if {$y1 > $y0 && $y1 - $y0 <= $widest_channel && $x1 > $x0} {
            [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
            incr blockages
        }
    }
}
puts "floorplan: $blockages channel blockages"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# West and east links enter the central channel between the macro rows. The
# south group stands in the part of the south edge that is free of macros.
set channel_low  [expr {$south_top + 20.0}]
set channel_high [expr {$north_y - 20.0}]
set free_west    [expr {$core_x0 + 3 * $macro_width + 2 * $channel + 20.0}]
set free_east    [expr {$core_x1 - 20.0}]

set west_pins  [get_ports {pk_*}]
set east_pins  [get_ports {pc_*}]
set south_pins [get_ports {rst_n ring_* test_mode scan_*}]

# The core clock enters in the channel between the two south macros nearest
# the core's centre, where its trunk runs straight up into the central
# channel and the registers. From the free part of the south edge it ran
# 1.9 mm to the tree's root, three stages of its insertion delay (run F6).
set core_centre [expr {($core_x0 + $core_x1) / 2.0}]
set south_macros [lsort -real -index 0 [lmap box $macros {
    expr {[um [$box yMax]] <= $south_top + 1.0 ? [list [um [$box xMin]] [um [$box xMax]]] : [continue]}
}]]
set clock_x ""
foreach left [lrange $south_macros 0 end-1] right [lrange $south_macros 1 end] {
    set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
    if {$clock_x eq "" || abs($middle - $core_centre) < abs($clock_x - $core_centre)} {
        set clock_x $middle
    }
}
if {$clock_x eq ""} {
    utl::error FLW 3 "no channel between south macros for the clock pin"
}
set clock_x [expr {round($clock_x / 0.46) * 0.46 + 0.23}]
place_pin -pin_name clk -layer met2 -location [list $clock_x [um [[$block getDieArea] yMin]]] \
    -pin_size {0.28 1.0} -force_to_die_boundary
puts "floorplan: clk at x $clock_x um on the south edge"

set_io_pin_constraint -pin_names $west_pins  -region left:$channel_low-$channel_high
# The point-cloud pins stand above the halo model: beside it, they pulled
# u_drain's output registers into the strip that carries the halo model's
# port-1 address pins (run F3; trial T3 in the run records).
set_io_pin_constraint -pin_names $east_pins  -region right:[expr {$halo_top + 20.0}]-$channel_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$free_west-$free_east
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -corner_avoidance 20

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -tapcell_master $tap_cell -distance $tap_distance

write_db $build/floorplan.odb
