# ==============================================================================
# eco_slew.tcl  Electrical repair of the last slew misses on the routed block
# ==============================================================================

# The ECO stage repairs slew on the routed block's extracted parasitics and
# then runs its antenna rounds, whose reroutes and diodes move some nets back
# over the limit. Run F11 ended with 94 pins over 0.5 ns at ss on 11 signal
# and clock nets, against 36 on 14 nets before its ECO stage: SRAM address
# and data nets of 700 to 800 um with up to 33 diodes, a few weak drivers, and
# one clock net. This stage reads the ECO stage's block with its extracted
# parasitics, as sign-off does, and repairs only the signal nets that are
# still over 90% of the limit at any corner, to 30% below it: every other
# net is held, so no other wire moves. With a margin of 10%, trial T26 left
# three of them at 0.50 ns. A clock net over it has its far loads moved to a copy of
# its buffer. Long nets among them get repeaters every 300 um on their
# estimated route. The changed cells are legalized, their nets routed again,
# and an antenna round follows where the reroute breaks the rule. The block
# is written back only if the routing ends with no marker and no more
# antenna nets than before; otherwise the ECO stage's block stays.

source flow/settings.tcl
source flow/session.tcl
set ::clock_tree_built 1
open_stage $build/eco.odb
set_propagated_clock [all_clocks]
set db    [ord::get_db]
set block [ord::get_db_block]

foreach corner $corners {
    read_spef -corner $corner $build/eco_$corner.spef
}
read_sdc constraints/bsu_func.sdc
time_test_controls
tighten_input_hold
set_propagated_clock [all_clocks]

proc report_extracted {label} {
    puts [format "eco_slew: %s, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
report_extracted "extracted"

# ------------------------------------------------------------------------------
# Nets over the limit
# ------------------------------------------------------------------------------

# Sign-off's limit is the SDC's 0.5 ns. The report lists pins over a limit
# set to 90% of it for the search alone; a line of the report that is not
# understood stops the stage.
set slew_limit 0.5
set slew_search [expr {0.9 * $slew_limit}]
set_max_transition $slew_search [current_design]
set report $build/eco_slew_violators.rpt
report_check_types -max_slew -violators > $report
set_max_transition $slew_limit [current_design]
set limit_report $build/eco_slew_violators_limit.rpt
report_check_types -max_slew -violators > $limit_report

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
        if {[regexp {^(Group|Corner|Limit|Slew|min|max_slew|Slack)} [lindex $fields 0]]} continue
        close $handle
        utl::error FLW 30 "eco_slew: line of the slew report not understood: $line"
    }
    close $handle
    return $pins
}

set repair_nets  [dict create]
set clock_nets   [dict create]
set driver_pins  [dict create]
foreach name [violating_pins $report] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
        puts "eco_slew: pin $name of the slew report not found, left out"
        continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
        dict set clock_nets [$db_net getName] 1
    } else {
        dict set repair_nets [$db_net getName] 1
        if {[get_property $pin direction] eq "output"} {
            dict set driver_pins [$db_net getName] 1
        }
    }
}
puts "eco_slew: [dict size $repair_nets] signal nets and [dict size $clock_nets] clock nets over\
    [format %.2f $slew_search] ns"

# A clock net is changed only where it is over the limit itself. A copy of
# its buffer changes the tree's delays, which no later stage balances: in run
# F21 the second pass copied clkbuf_3_3_0_clk_split0, a trunk buffer whose net
# read between 0.45 and 0.5 ns, and the copy's load took its feeding net to
# 0.59 ns at ss, setup to -0.058 ns and hold to -0.002 ns at sign-off.
set over_limit [dict create]
foreach name [violating_pins $limit_report] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin ne ""} {
        dict set over_limit [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
    }
}
foreach name [dict keys $clock_nets] {
    if {![dict exists $over_limit $name]} {
        puts "eco_slew: clock net $name is under [format %.2f $slew_limit] ns, left as it is"
        dict unset clock_nets $name
    }
}

if {![dict size $repair_nets] && ![dict size $clock_nets]} {
    puts "eco_slew: no net to repair, block unchanged"
    exit
}

# ------------------------------------------------------------------------------
# Repair of those nets alone
# ------------------------------------------------------------------------------

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $repair_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_placement_padding -masters $tie_cell -left 1 -right 1
# Delay cells are buffers to the repair too. In trial X1 the second pass
# hung a dlymetal6s2s_1 on the output of a nor4_4 103 um away, and the net
# still read 0.65 ns at ss at sign-off; so they are kept out as well.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
              sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}
global_route -start_incremental

if {[dict size $repair_nets] && [catch {repair_design -max_wire_length 300 -slew_margin 30 -cap_margin 10 -verbose} message]} {
    puts "eco_slew: electrical repair stopped: $message"
}
foreach net $held {
    $net setDoNotTouch 0
}

# A logic cell whose own output is over the search limit gets a buffer at
# its pin, which takes all of the net's loads. The repair sizes and buffers
# a net on its extracted parasitics, but a net it creates has none in this
# session, so it judges a new net from the driver to its first repeater as
# free: in run F19 the second pass put a buf_8 103 um from a nor4_4 (net of
# _62327_), and that 103 um read 0.666 ns at ss at sign-off. The buffer goes
# in after the repair, which would otherwise take it as its own. Behind it,
# the weak output drives one input a few microns away.
set driver_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $driver_pins] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} $master] || [[$inst getMaster] isBlock]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $loads]} continue
    set box [$driver getBBox]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] -load_pins $loads \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name slew_driver -net_name slew_driver_net
    incr driver_buffers
    puts "eco_slew: net $name, buffer at the pin of [$inst getName] ($master)"
}

# A clock net over the limit is one whose buffer drives loads near it and a
# few far away, routed round the macros: in run F11 clknet_3_1_0_clk drove
# five clock buffers within 180 um and two 500 and 900 um away by the south
# macro row, with 0.25 pF of wire and 0.57 ns at ss on the far inputs, where
# the tree step's placement estimates had read under 0.22 ns. The loads more
# than 300 um from the buffer move to a copy of it beside the buffer, fed
# from the same net, so that no load gains a stage and the copy alone drives
# the far wire. A copy at the far loads' centre put that wire on the feeding
# net instead: in run F21 the first pass's copy of
# clkbuf_5_14_0_clk_split0_split1_split2 took its feeding net to 0.70 ns at
# ss, the second pass copied that net's buffer too, and setup (-0.058 ns) and
# hold (-0.002 ns) failed at sign-off. The copy loads the feeding net with
# one more pin, so its driver must be a strong clock buffer: in run F18 the copy of
# clkbuf_5_14__f_clk_split0_split1_split2 hung on the net of a balancing
# delay cell (clkdlybuf4s15_2), whose slew rose to 0.80 ns at ff and whose
# delay to 0.68 ns, and the read-data registers of u_tile1_slot0 below it
# missed hold by 0.34 ns at ff.
set far_near [expr {300 * [$block getDbUnitsPerMicron]}]
set clock_copies 0
foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "X"
        || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        puts "eco_slew: clock net $name has no clock buffer as driver, left as it is"
        continue
    }
    set feed_driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$feed_driver eq "NULL"
        || ![regexp {^sky130_fd_sc_hd__clkbuf_(8|16)$} [[[$feed_driver getInst] getMaster] getName]]} {
        set feed_name [expr {$feed_driver eq "NULL" ? "a port" : [[[$feed_driver getInst] getMaster] getName]}]
        puts "eco_slew: clock net $name is fed through $feed_name, too weak for a copy; left as it is"
        continue
    }
    set driver [$driver getInst]
    lassign [$driver getLocation] dx dy
    set far {}
    set near 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $dx) + abs($y - $dy) > $far_near} {
            lappend far [list $iterm $x $y]
        } else {
            incr near
        }
    }
    if {![llength $far] || !$near} {
        puts "eco_slew: clock net $name has [llength $far] far and $near near loads, left as it is"
        continue
    }
    set copy     [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_far"]
    set copy_net [odb::dbNet_create $block "${name}_far"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    $copy setLocation $dx $dy
    $copy setPlacementStatus PLACED
    incr clock_copies
    puts "eco_slew: clock net $name, [llength $far] of [expr {[llength $far] + $near}] loads moved to a copy of\
        [$driver getName]"
}

# Changed cells are legalized around the others, which keep their status;
# new cells in the ring region join its group first
puts "eco_slew: [join_ring_region $before] new cells join the ring group"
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
    puts "eco_slew: placement not legal after the first pass ($message); legalized again"
    detailed_placement
    check_placement -verbose
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        lappend changed $inst
    }
}
puts "eco_slew: [llength $changed] cells added, resized or moved"
if {![llength $changed]} {
    puts "eco_slew: the repair changed nothing, block unchanged"
    exit
}

global_route -end_incremental -allow_congestion
connect_supplies

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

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

set antennas_before [check_antennas]
set route_options [list -output_drc $build/eco_slew_drc.rpt -droute_end_iter 24 -verbose 1]
detailed_route {*}$route_options
connect_supplies
set markers  [count_markers $build/eco_slew_drc.rpt]
set antennas [check_antennas -report_file $build/eco_slew_antennas.rpt]
if {$antennas > $antennas_before && $markers == 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    check_placement -verbose
    connect_supplies
    detailed_route {*}$route_options
    connect_supplies
    set markers  [count_markers $build/eco_slew_drc.rpt]
    set antennas [check_antennas -report_file $build/eco_slew_antennas.rpt]
    puts "eco_slew: antenna round, $markers routing violations, $antennas antenna violations"
}

# A gate pin whose net still breaks the rule gets a buffer beside it, as in
# the ECO stage: in run F20 the diode round left 2 nets, both SRAM address
# pins (u_tile1_slot0 addr0[7] and addr0[2]) whose nets the repair had
# rerouted, since no diode makes up for their gate area, and the whole repair
# of 27 nets was thrown away.
proc antenna_pins {report} {
    set pins [dict create]
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} { set current_net $net }
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { set current_pin $pin }
        if {[string match "*(VIOLATED)*" $line]} { dict set pins $current_pin $current_net }
    }
    close $handle
    return $pins
}

if {$antennas > $antennas_before && $markers == 0} {
    if {[catch {
        set antenna_buffers 0
        set before_buffers [dict create]
        foreach inst [$block getInsts] {
            dict set before_buffers [$inst getName] 1
        }
        global_route -start_incremental
        dict for {name net_name} [antenna_pins $build/eco_slew_antennas.rpt] {
            set load ""
            foreach pin [get_pins -of_objects [get_nets $net_name]] {
                if {[string map {\\ {}} [get_full_name $pin]] eq [string map {\\ {}} $name]} { set load $pin }
            }
            if {$load eq ""} {
                puts "eco_slew: antenna pin $name not found on $net_name"
                continue
            }
            set box [[sta::sta_to_db_pin $load] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            insert_buffer -load_pins $load -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
                -buffer_name slew_antenna_buffer_$antenna_buffers -net_name slew_antenna_net_$antenna_buffers
            incr antenna_buffers
        }
        puts "eco_slew: [join_ring_region $before_buffers] new cells join the ring group"
        set buffer_locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_antenna_buffer_* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend buffer_locked $inst
            }
        }
        detailed_placement -max_displacement {500 100}
        foreach inst $buffer_locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        global_route -end_incremental -allow_congestion
        connect_supplies
        detailed_route {*}$route_options
        connect_supplies
        set markers  [count_markers $build/eco_slew_drc.rpt]
        set antennas [check_antennas -report_file $build/eco_slew_antennas.rpt]
        puts "eco_slew: $antenna_buffers antenna buffers, $markers routing violations, $antennas antenna violations"
    } message]} {
        puts "eco_slew: antenna buffers stopped ($message)"
        set markers -1
    }
}

if {$markers == 0 && $antennas <= $antennas_before} {
    write_db $build/eco.odb
    puts "eco_slew: block written, $markers routing violations, $antennas antenna violations\
        ($antennas_before before)"
} else {
    puts "eco_slew: block not written, $markers routing violations, $antennas antenna violations\
        ($antennas_before before); the ECO stage's block stays"
}
