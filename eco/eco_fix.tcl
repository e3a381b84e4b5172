# ==============================================================================
# eco_fix.tcl  Repair of the patched block on its extracted parasitics
# ==============================================================================

# The ECO stage sizes and buffers the patch on placement estimates and global
# routes, where run E10 read +0.061 ns of setup; on the detailed routes
# sign-off read -3.170 ns, 1,249 slew and 65 capacitance pins at ss. Of the
# 299 nets over the slew limit, 195 were driven by new cells of minimum size
# (an o21ai_0 drove 92 fF on the worst path), and 89 were nets of the base
# revision whose new loads stand far from their driver.
#
# This stage reads the routed block with the parasitics extracted as sign-off
# extracts them, and:
#   1. sizes up the new cells that drive a net over 90% of the slew limit or
#      over the capacitance limit, a drive step a round (new cells count as
#      added whatever their size, so this costs nothing of the ECO's limit);
#   2. spends what is left of the limit of 400 changed cells on buffers:
#      a net of the base revision gets one buffer beside its driver that
#      takes over its new loads, so that the base driver sees one input pin
#      where it saw the patch's wire, and a net that a new cell drives and
#      that is still over the limit gets repeaters from repair_design with
#      every other net held;
#   3. sizes the new cells for setup with every cell of the base held;
#   4. repairs hold on the patch's paths within the same limit.
# The changed cells are legalized around the others, their nets routed again,
# and an antenna round follows where the reroute breaks the rule. The block
# is written back only if the routing ends with no marker and no more antenna
# nets than before.

source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads [expr {min($threads, $::env(THREADS))}]
}
open_stage $build/eco.odb
set block [ord::get_db_block]

foreach corner $corners {
    read_spef -corner $corner $build/eco_$corner.spef
}
read_sdc constraints/bsu_func.sdc
time_test_controls
tighten_input_hold
set_propagated_clock [all_clocks]

proc report_extracted {label} {
    puts [format "eco_fix: %s, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
report_extracted "extracted"

# Antenna nets of the block as read, which the block written back may not
# exceed. Counted after the incremental route's start instead, with the
# changed nets' wires removed, it read 0 in run F14 against the route's 4,
# and a repair that left 2 was thrown away.
set antennas_start [check_antennas]

# ------------------------------------------------------------------------------
# New cells and the ECO's limit
# ------------------------------------------------------------------------------

# The specification allows 400 cells added, resized or moved. The ECO stage
# lists the cells that it changed; this stage may change the rest.
# The stage runs in passes (ECO_FIX_PASS 1 and 2), each on the parasitics
# extracted after the last: the first pass's buffers leave the base driver's
# extracted wire on the base net until the block is extracted again, so the
# second pass sizes for setup on the real wires. Each pass that writes the
# block lists its own changes in eco_fix_changed.txt, which the next pass
# counts too.
set eco_limit 400
set pass [expr {[info exists ::env(ECO_FIX_PASS)] ? $::env(ECO_FIX_PASS) : 1}]
set lists [list $build/eco_changed.txt]
if {$pass > 1} {
    lappend lists $build/eco_fix_changed.txt
} else {
    file delete -force $build/eco_fix_changed.txt
}
set new_cells [dict create]
set stage_changed 0
foreach list $lists {
    set handle [open $list]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] kind name
        if {$kind ni {added resized moved} || $name eq ""} {
            close $handle
            utl::error FLW 40 "eco_fix: line of $list not understood: $line"
        }
        incr stage_changed
        if {$kind eq "added"} {
            dict set new_cells $name 1
        }
    }
    close $handle
}
puts "eco_fix: pass $pass, $stage_changed cells changed by the ECO stage and earlier passes,\
    [dict size $new_cells] of them new"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Cells added, resized or moved in this pass, as sign-off counts them against
# the base revision: antenna diodes and fill are not counted, and a new cell
# counts once as added, however it is sized or moved
proc fix_change_list {} {
    set changes {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}
            || [string match sky130_fd_sc_hd__diode_* [$master getName]]} continue
        set name [$inst getName]
        if {![dict exists $::before $name]} {
            lappend changes added $name
            continue
        }
        if {[dict exists $::new_cells $name]} continue
        lassign [dict get $::before $name] old_master location
        if {$old_master ne [$master getName]} {
            lappend changes resized $name
        } elseif {$location ne [$inst getLocation]} {
            lappend changes moved $name
        }
    }
    return $changes
}

proc fix_changes {} {
    return [expr {[llength [fix_change_list]] / 2}]
}

proc hold_old_cells {hold} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_cells [$inst getName]]} {
            $inst setDoNotTouch $hold
        }
    }
}

# ------------------------------------------------------------------------------
# Nets over the limits
# ------------------------------------------------------------------------------

# Sign-off's limit is the SDC's 0.5 ns and the Liberty's capacitance. A line
# of a report that is not understood stops the stage.
set slew_limit 0.5

proc violating_pins {report} {
    set pins {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [lindex $fields 0] in {max Pin} || [string match -* [lindex $fields 0]]} continue
        if {[llength $fields] == 5 && [lindex $fields 4] eq "(VIOLATED)"} {
            lappend pins [lindex $fields 0]
            continue
        }
        if {[regexp {^(Group|Corner|Limit|Slew|Cap|min|max_slew|max_cap|Slack)} [lindex $fields 0]]} continue
        close $handle
        utl::error FLW 41 "eco_fix: line of $report not understood: $line"
    }
    close $handle
    return $pins
}

# Signal nets with a pin over the limits, each with its count of such pins
proc violating_nets {share label} {
    set_max_transition [expr {$share * $::slew_limit}] [current_design]
    set report $::build/eco_fix_$label.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set_max_transition $::slew_limit [current_design]
    set nets [dict create]
    foreach name [violating_pins $report] {
        # A name is a cell's pin or one of the block's ports
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin ne ""} {
            set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        } elseif {[set bterm [$::block findBTerm $name]] ne "NULL" && [$bterm getNet] ne "NULL"} {
            set db_net [$bterm getNet]
        } else {
            utl::error FLW 42 "eco_fix: pin $name of the report not found"
        }
        if {[$db_net getSigType] ne "SIGNAL"} continue
        dict incr nets [$db_net getName]
    }
    return $nets
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The next larger cell of the same function that the flow may use
proc larger_cell {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> stem drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet ${stem}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" $name -> other]} continue
        if {$other <= $drive || ($best ne "" && $other >= $best_drive)} continue
        set barred 0
        foreach pattern $::dont_use {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred} continue
        set best $name
        set best_drive $other
    }
    return $best
}

# ------------------------------------------------------------------------------
# 1 New drivers sized up
# ------------------------------------------------------------------------------

# The incremental router watches every change from here on, sizing included,
# so that it plans again each net whose pins move.
global_route -start_incremental
set sized [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set nets [violating_nets 0.9 sizing_$round]
    set steps 0
    dict for {name count} $nets {
        set driver [net_driver [$block findNet $name]]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![dict exists $new_cells [$inst getName]]} continue
        set larger [larger_cell [[$inst getMaster] getName]]
        if {$larger eq ""} continue
        replace_cell [$inst getName] $larger
        dict set sized [$inst getName] 1
        incr steps
    }
    puts "eco_fix: sizing round $round, [dict size $nets] nets over 90% of the limits, $steps new drivers sized up"
    if {!$steps} break
}
report_extracted "new drivers sized for slew"

# ------------------------------------------------------------------------------
# 2 Buffers within the limit
# ------------------------------------------------------------------------------

# Four changes stay in hand for the hold repair of step 4 while buffering,
# where hold is within 20 ps of its limit
set hold_reserve [expr {[sta::worst_slack -min] < 0.02 ? 4 : 0}]
set budget [expr {$eco_limit - $stage_changed}]
set nets [violating_nets 1.0 buffering]
puts "eco_fix: [dict size $nets] nets over the limits after sizing, $budget changes left of $eco_limit"

# The limit does not reach every net (run E10: 89 nets of the base and 195
# of the patch over the limit), so the nets of the base come first, since
# sizing cannot mend them: those on a failing setup path by their driver's
# slack, then the others by their count of pins over the limit. A buffer
# costs one change and mends the whole net. The patch's nets that sizing left
# over follow, since repair_design spends several changes on each.
set base_order {}
set new_order {}
foreach {name count} [lsort -stride 2 -index 0 $nets] {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $new_cells [$inst getName]]} {
        lappend new_order [list $name $count]
        continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack eq "INF" || $slack eq "" || $slack > 0} {
        set slack 0
    }
    lappend base_order [list $name $count $slack]
}
set base_order [lsort -real -increasing -index 2 [lsort -integer -decreasing -index 1 $base_order]]
set new_order [lsort -integer -decreasing -index 1 $new_order]

set buffers 0
set repeated 0
set left_over {}
set dbu [$block getDbUnitsPerMicron]
foreach entry $base_order {
    lassign $entry name count slack
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {[fix_changes] >= $budget - $hold_reserve} {
        lappend left_over $name
        continue
    }
    # The new cells' loads move to a buffer beside the driver
    set inst [$driver getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $new_cells [$load getName]]} {
            lappend loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $loads]} {
        lappend left_over $name
        continue
    }
    # Beside the driving pin: an SRAM's origin lies up to 480 um from its
    # pins, and in trial E18 the buffer of u_tile0_slot0's dout1[0] stood at
    # the macro's origin, 254 fF of wire from the pin (limit 27.56 fF)
    set pin_box [$driver getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    incr buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $name] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_fix_buffer -net_name eco_fix_net
    # The resizer makes the names unique, so the buffer is found at a load
    set load_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
    set buffer [[net_driver $load_net] getInst]
    dict set new_cells [$buffer getName] 1
    # Antenna diodes that the ECO stage's rounds put by the moved loads go
    # with them to the buffer's net. Left on the base net, they keep its
    # route out to the loads' place: in run F19 the net of
    # g_bank[1].u_cand_list.live[5] (a sdfxtp_1) kept two diodes 580 um away
    # by its new scan load after that load moved to a buffer, and read
    # 148 fF and 2.16 ns of slew at ss, with the worst setup path (-1.386 ns)
    # through it. A diode moves when it stands nearer a moved load than the
    # driving pin; its place and cell stay as they are.
    set moved_diodes 0
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![string match sky130_fd_sc_hd__diode_* [[$cell getMaster] getName]]} continue
        lassign [box_centre [$iterm getBBox]] dx dy
        set to_driver [expr {abs($dx - $x) + abs($dy - $y)}]
        set to_load $to_driver
        foreach load [$load_net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $buffer} continue
            lassign [box_centre [$load getBBox]] lx ly
            set to_load [expr {min($to_load, abs($dx - $lx) + abs($dy - $ly))}]
        }
        if {$to_load < $to_driver} {
            $iterm disconnect
            $iterm connect $load_net
            incr moved_diodes
        }
    }
    if {$moved_diodes} {
        puts "eco_fix: net $name, $moved_diodes antenna diodes moved with its new loads to [$buffer getName]"
    }
}
foreach entry $new_order {
    lassign $entry name count
    set net [$block findNet $name]
    # Repeaters from repair_design on this net alone. A repair that would pass
    # the limit cannot be undone, so it runs only with 16 changes in hand.
    # One buf_6 halfway for each such net instead (run F15b, b7b0ab6) left
    # 149, 84 and 39 slew pins at ss, tt and ff against this repair's 147,
    # 24 and 10 on the same routed block (run F15): the halfway repeaters of
    # the longest nets were still over the limits.
    # The base cells stay free here: a load on a held cell stops the repair
    # (RSZ-3006), and the driver, the only cell it may size, is new.
    if {$budget - $hold_reserve - [fix_changes] < 16} {
        lappend left_over $name
        continue
    }
    set held {}
    foreach other [$block getNets] {
        if {$other eq $net || [$other isSpecial] || [$other isDoNotTouch]} continue
        $other setDoNotTouch 1
        lappend held $other
    }
    if {[catch {repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 10} message]} {
        puts "eco_fix: repair of $name stopped: $message"
    }
    foreach other $held {
        $other setDoNotTouch 0
    }
    incr repeated
}
puts "eco_fix: $buffers buffers on base nets, $repeated new nets repaired, [llength $left_over] nets left\
    over the limits"
foreach name $left_over {
    puts "eco_fix: left over the limits: $name"
}
report_extracted "buffered"

# ------------------------------------------------------------------------------
# 3 New cells sized for setup
# ------------------------------------------------------------------------------

hold_old_cells 1
if {[catch {repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
                -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap} message]} {
    puts "eco_fix: setup sizing stopped: $message"
}
hold_old_cells 0
report_extracted "new cells sized for setup"
report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 3

# ------------------------------------------------------------------------------
# 4 Hold
# ------------------------------------------------------------------------------

set used [fix_changes]
if {[sta::worst_slack -min] < 0.02 && $budget - $used > 0} {
    set percent [expr {100.0 * ($budget - $used) / [llength [$block getInsts]]}]
    if {[catch {repair_timing -hold -hold_margin 0.02 -max_buffer_percent $percent} message]} {
        puts "eco_fix: hold repair stopped: $message"
    }
}
report_extracted "hold repaired"

# ------------------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------------------

set_placement_padding -masters $tie_cell -left 1 -right 1
puts "eco_fix: [join_ring_region $before] new cells join the ring group"
set locked {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM}} continue
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master && $master ne $tie_cell} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    } elseif {$status eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
if {[catch {check_placement -verbose} message]} {
    puts "eco_fix: placement not legal after the first pass ($message); legalized again"
    detailed_placement
    check_placement -verbose
}

set used [fix_changes]
puts "eco_fix: [dict size $sized] new cells sized, $used cells added, resized or moved in this pass;\
    [expr {$stage_changed + $used}] of $eco_limit with the ECO stage and earlier passes"
if {$stage_changed + $used > $eco_limit} {
    utl::error FLW 43 "eco_fix: [expr {$stage_changed + $used}] changed cells, over the limit of $eco_limit"
}

global_route -end_incremental -allow_congestion
connect_supplies

proc count_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set handle [open $report]
        while {[gets $handle line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} { incr markers }
        }
        close $handle
    }
    return $markers
}

set route_options [list -output_drc $build/eco_fix_drc.rpt -droute_end_iter 24 -verbose 1]
detailed_route {*}$route_options
connect_supplies
set markers  [count_markers $build/eco_fix_drc.rpt]
set antennas [check_antennas -report_file $build/eco_fix_antennas.rpt]
for {set round 1} {$round <= 3 && $antennas > 0 && $markers == 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    check_placement -verbose
    connect_supplies
    detailed_route {*}$route_options
    connect_supplies
    set markers  [count_markers $build/eco_fix_drc.rpt]
    set antennas [check_antennas -report_file $build/eco_fix_antennas.rpt]
    puts "eco_fix: antenna round $round, $markers routing violations, $antennas antenna violations"
}

if {$markers == 0 && $antennas <= $antennas_start} {
    set handle [open $build/eco_fix_changed.txt a]
    foreach {kind name} [fix_change_list] {
        puts $handle "$kind\t$name"
    }
    close $handle
    write_db $build/eco.odb
    puts "eco_fix: block written, $markers routing violations, $antennas antenna violations\
        ($antennas_start before)"
} else {
    puts "eco_fix: block not written, $markers routing violations, $antennas antenna violations\
        ($antennas_start before); the routed block stays"
}
