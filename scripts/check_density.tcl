# ==============================================================================
# check_density.tcl  Placement density around the engine and ring node
# ==============================================================================
# Usage: PLACED=place.odb [MAX_DENSITY=0.60] [BIN=100] openroad -exit check_density.tcl
# The core is cut into square bins of BIN um. A bin's density is its standard
# cell area, taps included, over its free site area: rows not covered by a
# macro. The bins around a unit are those that hold one of its registers.

source flow/settings.tcl
if {![info exists ::env(PLACED)]} {
    puts "usage: PLACED=DATABASE \[MAX_DENSITY=0.60\] \[BIN=100\] openroad -exit check_density.tcl"
    exit 2
}
set placed_path $::env(PLACED)
set max_density [expr {[info exists ::env(MAX_DENSITY)] ? $::env(MAX_DENSITY) : 0.60}]
set bin_um      [expr {[info exists ::env(BIN)] ? $::env(BIN) : 100.0}]
set units       {u_halo_engine u_ring_node}
set flop_pattern {^sky130_fd_sc_hd__(s|se|e)?df}

set failures 0
proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

if {[file extension $placed_path] eq ".def"} {
    read_lefs
    read_def $placed_path
} else {
    read_db $placed_path
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set bin   [expr {round($bin_um * $dbu)}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set bin_rows [expr {([$core dy] + $bin - 1) / $bin}]

# Add the overlap of a box with each bin to an array, in um2
proc spread {name x0 y0 x1 y1} {
    upvar $name area
    global core bin columns bin_rows dbu
    set x0 [expr {max($x0, [$core xMin])}]; set x1 [expr {min($x1, [$core xMax])}]
    set y0 [expr {max($y0, [$core yMin])}]; set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} return
    set first_column [expr {($x0 - [$core xMin]) / $bin}]
    set last_column  [expr {min($columns - 1, ($x1 - 1 - [$core xMin]) / $bin)}]
    set first_row    [expr {($y0 - [$core yMin]) / $bin}]
    set last_row     [expr {min($bin_rows - 1, ($y1 - 1 - [$core yMin]) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set bx0 [expr {[$core xMin] + $column * $bin}]
        set dx  [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set by0 [expr {[$core yMin] + $row * $bin}]
            set dy  [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
            set key "$column,$row"
            if {![info exists area($key)]} { set area($key) 0.0 }
            set area($key) [expr {$area($key) + double($dx) * $dy / $dbu / $dbu}]
        }
    }
}

# ------------------------------------------------------------------------------
# Free site area and cell area by bin
# ------------------------------------------------------------------------------

# Rows may or may not be cut at the macros: only the part of a row under a
# macro is taken off.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    spread free [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach macro $macros {
        spread blocked [expr {max([$box xMin], [$macro xMin])}] [expr {max([$box yMin], [$macro yMin])}] \
                       [expr {min([$box xMax], [$macro xMax])}] [expr {min([$box yMax], [$macro yMax])}]
    }
}
set unit_bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {![regexp $flop_pattern [[$inst getMaster] getName]]} continue
    foreach unit $units {
        if {[string first "$unit." [$inst getName]] == 0} {
            lassign [$inst getLocation] x y
            set key "[expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]"
            dict set unit_bins $unit $key 1
            dict incr registers $unit
        }
    }
}
foreach {key hidden} [array get blocked] {
    set free($key) [expr {$free($key) - $hidden}]
}

# Bins with less than a quarter of their sites free are slivers beside a
# macro, where one cell decides the figure; they are counted but not judged.
set sliver [expr {0.25 * $bin_um * $bin_um}]

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

foreach unit $units {
    if {![dict exists $unit_bins $unit]} {
        result density_$unit 0 "no registers of $unit found"
        continue
    }
    set judged 0
    set slivers 0
    set sum 0.0
    set worst 0.0
    set worst_key ""
    set cell_total 0.0
    set free_total 0.0
    foreach key [dict keys [dict get $unit_bins $unit]] {
        set site_area [expr {[info exists free($key)] ? $free($key) : 0.0}]
        set cell_area [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
        if {$site_area < $sliver} {
            incr slivers
            continue
        }
        set density [expr {$cell_area / $site_area}]
        incr judged
        set sum [expr {$sum + $density}]
        set cell_total [expr {$cell_total + $cell_area}]
        set free_total [expr {$free_total + $site_area}]
        if {$density > $worst} {
            set worst $density
            set worst_key $key
        }
    }
    if {!$judged} {
        result density_$unit 0 "all [dict size [dict get $unit_bins $unit]] bins of $unit are slivers"
        continue
    }
    lassign [split $worst_key ,] column row
    set detail [format "%d registers in %d bins of %.0f um (%d slivers): max %.1f%% at (%.0f, %.0f) um, mean %.1f%%, overall %.1f%% (limit %.0f%%)" \
        [dict get $registers $unit] $judged $bin_um $slivers [expr {100 * $worst}] \
        [expr {double([$core xMin] + $column * $bin) / $dbu}] [expr {double([$core yMin] + $row * $bin) / $dbu}] \
        [expr {100 * $sum / $judged}] [expr {100 * $cell_total / $free_total}] [expr {100 * $max_density}]]
    result density_$unit [expr {$worst <= $max_density}] $detail
}

if {$failures} {
    puts "check_density: $failures failures"
    exit 1
}
puts "check_density: every unit within [expr {round(100 * $max_density)}]%"
