# ==============================================================================
# eco_stage.tcl  Functional patch placed into the routed block of bsu
# ==============================================================================

source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads [expr {min($threads, $::env(THREADS))}]
}
open_stage $::env(START)
set block [ord::get_db_block]
set db    [ord::get_db]

# Cells as they stand in the start database
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# ------------------------------------------------------------------------------
# Patch commands
# ------------------------------------------------------------------------------

# Nets whose pins change, by name, since the sweep destroys some of them
set touched [dict create]
set added {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error ECO 10 "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error ECO 11 "no instance $name"
    }
    return $inst
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        utl::error ECO 12 "no cell $name"
    }
    return $master
}

proc attach {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A net on a path that the patch maps for delay pulls its cells harder
set weights [dict create]
proc weight_net {name weight} {
    dict set ::weights $name $weight
}

proc add_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        utl::error ECO 13 "net $name exists already"
    }
    odb::dbNet_create $::block $name
}

proc connect_pin {inst_name pin net_name} {
    attach [[find_inst $inst_name] findITerm $pin] [find_net $net_name]
}

proc move_pin {inst_name pin net_name} {
    attach [[find_inst $inst_name] findITerm $pin] [find_net $net_name]
}

proc add_gate {name master connections} {
    set inst [odb::dbInst_create $::block [find_master $master] $name]
    foreach {pin net_name} $connections {
        attach [$inst findITerm $pin] [find_net $net_name]
    }
    lappend ::added $inst
}

# A new scan flop goes into the chain just ahead of its neighbour, whose scan
# input it takes over, and takes the scan-enable net that the patch names.
proc add_register {name master data output clock neighbour scan_enable} {
    set inst [odb::dbInst_create $::block [find_master $master] $name]
    attach [$inst findITerm D]   [find_net $data]
    attach [$inst findITerm Q]   [find_net $output]
    attach [$inst findITerm CLK] [find_net $clock]
    set next [find_inst $neighbour]
    set scan_input [[$next findITerm SCD] getNet]
    attach [$inst findITerm SCD] $scan_input
    attach [$inst findITerm SCE] [find_net $scan_enable]
    attach [$next findITerm SCD] [find_net $output]
    lappend ::added $inst
}

source $build/eco_patch.tcl
puts "eco_stage: [llength $added] cells added by the patch"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# A combinational cell whose outputs drive nothing is removed, and then the
# cells that drove only it
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst findITerm CLK] ne "NULL"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

# The sweep starts from the drivers of the nets that the patch changed, so a
# cell that was already unloaded in the start database stays.
set queue {}
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend queue [[$iterm getInst] getName]
        }
    }
}
set swept {}
while {[llength $queue]} {
    set next_queue {}
    foreach name $queue {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dead $inst]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            touch $net
            lappend nets $net
        }
        lappend swept $name
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend next_queue [[$iterm getInst] getName]
                }
            }
        }
    }
    set queue $next_queue
}
foreach name $swept {
    if {[string match eco_* $name]} {
        utl::error ECO 14 "new cell $name drives nothing"
    }
}
puts "eco_stage: [llength $swept] dead cells removed"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the places of its nets. A net that an
# existing cell drives counts at its driver, and a new cell's output net at
# the existing cells that it reaches. Counting every pin of a wide boundary
# net instead pulled cells to the middle of the block. New cells that have no
# place yet are left out of a mean until a later pass gives them one.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_ids [dict create]
foreach inst $added {
    dict set new_ids [$inst getId] 1
}

# A macro's pin counts at the pin, not at the macro's centre, which lies up
# to 240 um from its edge. A net that a macro drives pulls its new cells
# with MACRO_WEIGHT, so that they stand at the pin: in run E10 the new
# enable muxes of the tiles' port-1 read data stood 360 to 800 um from their
# SRAM's dout1[0], whose nets then carried 270 fF against 27.56 fF.
set macro_weight 16

# A new flop's clock leaf pulls it with CLOCK_WEIGHT, so that it stands by the
# leaf's driver, which the patch chose for its estimated place: in run E12
# the new flops stood up to 400 um from their leaf drivers, and 45 clock pins
# read up to 383 ps at tt against 150 ps; with a weight of 8 they stood 73 um
# away at the median and 310 um at most, with 32 35 and 121 um (trial E14).
# Its data nets grow instead, which sizing the new cells mends at no cost to
# the ECO's limit.
set clock_weight 32

# A net that a cell of the base drives pulls its new cells harder the weaker
# that driver is: 4 times for drive 1 or less, twice for drive 2. Sizing a
# new cell costs nothing of the ECO's limit, while a weak base driver with a
# long wire to new loads costs a buffer: run E10 left 89 nets of the base
# over the slew limit, most of them driven by cells of drive 1 or 2 whose new
# loads stood 200 to 300 um away.
set drive_weights [dict create]
proc drive_weight {master} {
    if {[$master isBlock] || ![regexp {_([0-9]+)$} [$master getName] -> drive]} {
        return 1
    }
    return [expr {$drive <= 1 ? 4 : ($drive == 2 ? 2 : 1)}]
}

proc pin_place {iterm} {
    set owner [$iterm getInst]
    if {[[$owner getMaster] isBlock]} {
        return [centre [$iterm getBBox]]
    }
    return [centre [$owner getBBox]]
}


# A base net often reaches the die through buffers that the base flow's
# repair put on it, and each of their output nets carries the same value. A
# new cell's input takes the copy of its net with a pin nearest the cell's
# estimated place, where each buffer below the net's root counts as 50 um, so
# that the new wire stays short. In run E15 one register (the merged
# read1_issued of the tiles) drove the new read-data muxes' selects at all
# six tiles from its own output, at 2.84 ns of slew, beside buffered copies
# of it at each tile; 143 nets were over the slew or capacitance limit after
# sizing and the buffers took the rest of the 400 cells.
proc transparent {inst} {
    if {[dict exists $::new_ids [$inst getId]]} {
        return 0
    }
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The net's root above its buffers, and every copy below it with its depth
proc copies_of {net} {
    set root $net
    for {set up 0} {$up < 16} {incr up} {
        set driver [net_driver $root]
        if {$driver eq "NULL" || ![transparent [$driver getInst]]} break
        set root [[[$driver getInst] findITerm A] getNet]
        if {$root eq "NULL"} {
            return [list [list $net 0]]
        }
    }
    set result {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lappend result $item
        lassign $item copy depth
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"
                && [transparent $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL" && [$out getSigType] eq "SIGNAL"} {
                    lappend queue [list $out [expr {$depth + 1}]]
                }
            }
        }
    }
    return $result
}

proc tap_cost {net depth x y} {
    set best ""
    foreach iterm [$net getITerms] {
        if {[dict exists $::new_ids [[$iterm getInst] getId]]} continue
        lassign [pin_place $iterm] px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double([$::block getDbUnitsPerMicron])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [expr {$best + 50.0 * $depth}]
}

proc retap {estimate} {
    set moved 0
    set gains {}
    foreach inst $::added {
        if {![dict exists $estimate [$inst getId]]} continue
        lassign [dict get $estimate [$inst getId]] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            set driver [net_driver $net]
            if {$driver eq "NULL" || [dict exists $::new_ids [[$driver getInst] getId]]} continue
            set copies [copies_of $net]
            if {[llength $copies] < 2} continue
            set own ""
            set best ""
            foreach item $copies {
                lassign $item copy depth
                set cost [tap_cost $copy $depth $x $y]
                if {$cost eq ""} continue
                if {$copy eq $net} {
                    set own $cost
                }
                if {$best eq "" || $cost < [lindex $best 1]} {
                    set best [list $copy $cost]
                }
            }
            if {$own eq "" || $best eq "" || [lindex $best 1] > $own - 20.0} continue
            attach $iterm [lindex $best 0]
            lappend gains [expr {$own - [lindex $best 1]}]
            incr moved
        }
    }
    set gains [lsort -real $gains]
    puts [format "eco_stage: %d inputs moved to a nearer copy of their net (gain median %.0f um, largest %.0f um)" \
        $moved [expr {$moved ? [lindex $gains [expr {$moved / 2}]] : 0}] [expr {$moved ? [lindex $gains end] : 0}]]
}

# The places are estimated, the inputs take their nearest copies, and the
# places are estimated again with them.
foreach placement_round {1 2} {
    # Fixed part of each net: sum and count of its existing places, and its new cells
    set fixed [dict create]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $fixed [$net getId]]} continue
            set movable {}
            set drivers {}
            set loads {}
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {[dict exists $new_ids [$owner getId]]} {
                    lappend movable [$owner getId]
                } elseif {[$other isOutputSignal]} {
                    lappend drivers [pin_place $other]
                    if {[[$owner getMaster] isBlock] && ![dict exists $weights [$net getName]]} {
                        dict set weights [$net getName] $macro_weight
                    }
                    dict set drive_weights [$net getName] [drive_weight [$owner getMaster]]
                    if {[$net getSigType] eq "CLOCK"} {
                        dict set weights [$net getName] $clock_weight
                    }
                } else {
                    lappend loads [pin_place $other]
                    # A new cell that drives a macro's input stands at the
                    # pin too: in trial E18 the new din0[0] gate of
                    # u_tile2_slot0 stood 616 um from the pin, at 1.67 ns
                    # of slew
                    if {[[$owner getMaster] isBlock] && ![dict exists $weights [$net getName]]} {
                        dict set weights [$net getName] $macro_weight
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                lappend [expr {[$bterm getIoType] eq "INPUT" ? "drivers" : "loads"}] [centre [$bterm getBBox]]
            }
            set places [expr {[llength $drivers] ? $drivers : $loads}]
            lassign {0 0} sum_x sum_y
            foreach place $places {
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
            }
            dict set fixed [$net getId] [list $sum_x $sum_y [llength $places] $movable]
        }
    }

    set estimate [dict create]
    for {set pass 0} {$pass < 30} {incr pass} {
        set totals [dict create]
        dict for {id value} $fixed {
            lassign $value sum_x sum_y count movable
            foreach other $movable {
                if {![dict exists $estimate $other]} continue
                lassign [dict get $estimate $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            dict set totals $id [list $sum_x $sum_y $count]
        }
        foreach inst $added {
            set id [$inst getId]
            set own [expr {[dict exists $estimate $id] ? [dict get $estimate $id] : {}}]
            lassign {0.0 0.0 0.0} total_x total_y nets
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![dict exists $totals [$net getId]]} continue
                lassign [dict get $totals [$net getId]] sum_x sum_y count
                if {[llength $own]} {
                    set sum_x [expr {$sum_x - [lindex $own 0]}]
                    set sum_y [expr {$sum_y - [lindex $own 1]}]
                    incr count -1
                }
                if {$count <= 0} continue
                set weight [expr {[dict exists $weights [$net getName]] ? [dict get $weights [$net getName]] : 1}]
                if {[dict exists $drive_weights [$net getName]]} {
                    set weight [expr {$weight * [dict get $drive_weights [$net getName]]}]
                }
                set total_x [expr {$total_x + $weight * double($sum_x) / $count}]
                set total_y [expr {$total_y + $weight * double($sum_y) / $count}]
                set nets [expr {$nets + $weight}]
            }
            if {$nets} {
                dict set estimate $id [list [expr {$total_x / $nets}] [expr {$total_y / $nets}]]
            }
        }
    }

    if {$placement_round == 1} {
        retap $estimate
    }
}

# A place inside a macro goes to the macro's nearest edge, 3 um out. The
# legalizer otherwise takes the nearest free site within its displacement
# limit of 100 um in y: in trial E20 the new read-data mux of u_tile0_slot0,
# estimated 100 um inside the SRAM below its dout1[0] pin on the top edge,
# went 480 um to the side, where the pin's net then carried 254 fF (E18).
set macro_boxes {}
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
        lappend macro_boxes [$other getBBox]
    }
}
proc out_of_macros {x y} {
    set margin [expr {3 * [$::block getDbUnitsPerMicron]}]
    foreach box $::macro_boxes {
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
        break
    }
    return [list $x $y]
}

set core [$block getCoreArea]
set out_moved 0
foreach inst $added {
    if {![dict exists $estimate [$inst getId]]} {
        utl::error ECO 15 "new cell [$inst getName] has no placed neighbour"
    }
    lassign [dict get $estimate [$inst getId]] x y
    set place [out_of_macros $x $y]
    if {$place ne [list $x $y]} {
        incr out_moved
        lassign $place x y
        dict set estimate [$inst getId] $place
    }
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

puts "eco_stage: $out_moved new cells estimated inside a macro put at its nearest edge"

# Only the new cells and the tie cells may move. Tie cells stay free, as in
# the flow's own ECO stage, so that the legalizer can keep their padding.
# New gates keep four sites free on each side, which spreads a large cone:
# the cone of the scale's compare put 859 new cells into one 100 um window
# without it, and 367 with it.
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -instances [get_cells eco_*] -left 4 -right 4
foreach inst [$block getInsts] {
    if {[dict exists $new_ids [$inst getId]] || [[$inst getMaster] getName] eq $tie_cell} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {500 100}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Displacement of the new cells from their start
set moves {}
foreach inst $added {
    lassign [dict get $estimate [$inst getId]] x y
    lassign [centre [$inst getBBox]] placed_x placed_y
    lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / [$block getDbUnitsPerMicron]}]
}
set moves [lsort -real $moves]
puts [format "eco_stage: new cells legalized within %.1f um (median %.1f um)" \
    [lindex $moves end] [lindex $moves [expr {[llength $moves] / 2}]]]

# ------------------------------------------------------------------------------
# Scan chains stitched again at the placed flops
# ------------------------------------------------------------------------------

# The patch splices each new flop into its chain ahead of the chain's scan
# flop nearest its estimated place. Placement then pulls the flop to its
# clock leaf, so the splice can leave long scan hops on weak flop outputs: in
# run E18, 50 of the 139 nets over the limits after sizing were such hops.
# Each new flop now moves, within its chain, ahead of the chain's flop of
# bsu nearest its placed location, when that saves 20 um or more. The hop it
# leaves is joined again as bsu had it, and the chains keep their lengths.
set chain_of [dict create]
set chain_members [dict create]
set handle [open $build/base.txt]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "register"} continue
    set chain [lindex $fields end-1]
    if {$chain eq "-"} continue
    set name [lindex $fields 1]
    dict set chain_of $name $chain
    dict lappend chain_members $chain $name
}
close $handle

proc scan_successor {flop} {
    set out [[$flop findITerm Q] getNet]
    if {$out eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set restitched 0
set saved {}
foreach flop $added {
    if {[$flop findITerm SCD] eq "NULL"} continue
    # Its chain is that of the first flop of bsu after it
    set next [scan_successor $flop]
    set base_next $next
    for {set step 0} {$base_next ne "NULL" && ![dict exists $chain_of [$base_next getName]] && $step < 64} {incr step} {
        set base_next [scan_successor $base_next]
    }
    if {$next eq "NULL" || $base_next eq "NULL" || ![dict exists $chain_of [$base_next getName]]} {
        utl::error ECO 16 "new flop [$flop getName] is ahead of no scan flop of bsu"
    }
    set chain [dict get $chain_of [$base_next getName]]
    lassign [centre [$flop getBBox]] x y
    set best ""
    foreach name [dict get $chain_members $chain] {
        set member [$block findInst $name]
        lassign [centre [$member getBBox]] mx my
        set distance [expr {(abs($mx - $x) + abs($my - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $member $distance]
        }
    }
    lassign [centre [$next getBBox]] nx ny
    set current [expr {(abs($nx - $x) + abs($ny - $y)) / double([$block getDbUnitsPerMicron])}]
    lassign $best target distance
    if {$target eq $next || $distance > $current - 20.0} continue
    # Out of its place: its successor takes its scan input back
    set scan_in  [[$flop findITerm SCD] getNet]
    set scan_out [[$flop findITerm Q] getNet]
    attach [$next findITerm SCD] $scan_in
    # Into the new place, ahead of the target
    attach [$flop findITerm SCD] [[$target findITerm SCD] getNet]
    attach [$target findITerm SCD] $scan_out
    incr restitched
    lappend saved [expr {$current - $distance}]
}
set saved [lsort -real $saved]
puts [format "eco_stage: %d new flops stitched again ahead of their chain's nearest flop (hop shorter by %.0f um at the median)" \
    $restitched [expr {$restitched ? [lindex $saved [expr {$restitched / 2}]] : 0}]]

# ------------------------------------------------------------------------------
# Repair of the patch
# ------------------------------------------------------------------------------

# Cells that differ from a snapshot: new, resized or moved
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc changed_cells {cells} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]
            && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        lappend changed $inst
    }
    return $changed
}

proc report_slack {label} {
    puts [format "eco_stage: %s, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# The repair reaches only the patch's own nets: those that a new cell drives
# and only new cells load. Every other net is held with dont-touch, since the
# start database has slew and hold misses of its own that are not the patch's
# to fix, and since a buffer in front of a load on a held cell stops the
# repair (RSZ-3006 on u_halo_engine.scale[8]). The cells of the start
# database are held too, so that only new cells are sized.
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set patch_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getBTerms]]} continue
        set own 1
        foreach other [$net getITerms] {
            if {![dict exists $new_names [[$other getInst] getName]]} {
                set own 0
            }
        }
        if {$own} {
            dict set patch_nets [$net getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $patch_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
proc hold_old_cells {hold} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]]} {
            $inst setDoNotTouch $hold
        }
    }
}

# Cells that changed since a snapshot are legalized around the others, which
# stay
proc legalize {cells} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            && [[$inst getMaster] getName] ne $::tie_cell} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {500 100}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# The repair runs on placement estimates, before the patch is routed: on
# global routes each new buffer starts maze passes of the incremental router,
# and repair_design had not finished its first pass after 13 minutes. It is
# left out here as well, since its slew repair alone added 74 buffers and took
# the patch to 423 cells, over the 400 that the ECO may change. A repair that
# stops is reported, and the stage goes on with what it has done.
set_propagated_clock [all_clocks]
set legalized [snapshot]
estimate_parasitics -placement
report_slack "placement estimate"
hold_old_cells 1
if {[catch {repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
                -skip_vt_swap -skip_crit_vt_swap} message]} {
    puts "eco_stage: setup repair stopped: $message"
}
hold_old_cells 0

# Hold buffers may also go on the scan paths into and out of the new flops,
# whose nets the chains of the start database share.
foreach inst $added {
    foreach pin {SCD Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}
set hold_margin 0.05
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
    puts "eco_stage: hold repair stopped: $message"
}
report_slack "after repair_timing"
legalize $legalized

# ------------------------------------------------------------------------------
# Global routing of the patch
# ------------------------------------------------------------------------------

# Nets on new, resized and moved cells
foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Run E4 routed the changed nets alone, between the wires of all others, and
# the base's wires fill every track in the gcells of the new cells: 2,271
# edges of overflow and patch nets taken millimetres round. Existing signal
# nets whose guides cross a gcell that holds a changed cell are therefore
# planned again with the patch. Nets on the block's pins, clock nets and nets
# on the SRAMs keep their wires.
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set patch_gcells [dict create]
foreach inst [changed_cells $before] {
    lassign [centre [$inst getBBox]] x y
    dict set patch_gcells [expr {$x / $gcell}],[expr {$y / $gcell}] 1
}

proc crosses_patch {net} {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $::gcell}]} {$x < [$box xMax] / $::gcell} {incr x} {
            for {set y [expr {[$box yMin] / $::gcell}]} {$y < [$box yMax] / $::gcell} {incr y} {
                if {[dict exists $::patch_gcells $x,$y]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set planned [dict create]
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set planned $name 1
    }
}
set patch_count [dict size $planned]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $planned [$net getName]]
        || [llength [$net getBTerms]]} continue
    set macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    if {!$macro && [crosses_patch $net]} {
        dict set planned [$net getName] 1
    }
}
puts "eco_stage: $patch_count changed nets and [expr {[dict size $planned] - $patch_count}] existing nets\
    through [dict size $patch_gcells] gcells of the patch to route"

# With -end_incremental, -congestion_report_file wrote the report to a file
# named with the control character 0x05 in the working folder, and not to the
# file named. The report is written from the router's markers instead.
proc write_congestion {file} {
    set category [$::block findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        file delete -force $file
        return
    }
    $category writeTR $file
}

# The incremental router plans a net again only when its pins differ from
# those that it read at -start_incremental, and otherwise just deletes its
# wire. One pin of each net is therefore taken off while the router reads the
# block and put back once it watches. The router deletes the old wires itself
# and gives their tracks back to its grid: wires deleted by the script stayed
# there as blockages (overflow 874 to 1,403 edges in trial E3). A pin cannot
# leave a dont-touch net (ODB-0372), so the hold is lifted for the swap.
set loose {}
foreach name [dict keys $planned] {
    set net [$block findNet $name]
    set chosen NULL
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set chosen $iterm
            if {[$iterm isInputSignal]} break
        }
    }
    if {$chosen eq "NULL"} continue
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $chosen disconnect
    lappend loose $chosen $net $held
}

# The planned nets are kept off met1, which is left to the cells' pins. The
# flow's layer adjustments (0.20 to 0.10) change nothing in an incremental
# round, and with met1 open to the planned nets the detailed router's first
# pass left 99,653 markers, 43,656 of them met1 shorts.
set_routing_layers -signal met2-met4 -clock $clock_layers
global_route -start_incremental
foreach {iterm net held} $loose {
    $iterm connect $net
    $net setDoNotTouch $held
}
global_route -end_incremental -allow_congestion -verbose
write_congestion $build/eco_patch_congestion.rpt
connect_supplies
estimate_parasitics -global_routing
report_slack "patch routed"

# ------------------------------------------------------------------------------
# Sizing on routes
# ------------------------------------------------------------------------------

# The new cells are sized once more on the global routes, with the same nets
# and cells held, since the routes of some patch nets are longer than the
# placement estimates assume.
set routed [snapshot]
global_route -start_incremental
hold_old_cells 1
if {[catch {repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
                -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap} message]} {
    puts "eco_stage: setup repair on routes stopped: $message"
}
hold_old_cells 0
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize $routed
global_route -end_incremental -allow_congestion -verbose
connect_supplies
write_congestion $build/eco_repair_congestion.rpt
estimate_parasitics -global_routing
report_slack "sized on routes"

# The layers go back only after the estimate. Set back before it, they gave
# the estimate of a session that reads the stored guides, with 3 ns more on
# the nand2_1 that drives u_halo_engine.scale[12] (0.123 pF).
set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $build/groute.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The changed cells, by kind, for the repair on the routed block, which
# keeps the count within the ECO's limit
set counts [dict create added 0 resized 0 moved 0]
set changed_file [open $build/eco_changed.txt w]
foreach inst [changed_cells $before] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        set kind added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        set kind resized
    } else {
        set kind moved
    }
    dict incr counts $kind
    puts $changed_file "$kind\t$name"
}
close $changed_file
puts "eco_stage: [dict get $counts added] cells added, [dict get $counts resized] resized,\
    [dict get $counts moved] moved, [llength $swept] removed, [dict size $planned] nets routed again"
