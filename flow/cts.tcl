# ==============================================================================
# cts.tcl  Clock trees, post-tree timing repair and legalization
# ==============================================================================

source flow/settings.tcl
source flow/session.tcl
open_stage $build/place.odb
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------------------

# Every register of clk is driven by a leaf driver beside it, with no tree
# below: a copy of its clock gate, or a clkbuf_4 for ungated registers. The
# tree builder then balances the leaf drivers, so a gated register and an
# ungated one stand one leaf stage from the tree alike. With one tree behind
# each gate, the gated branches ended up to 1.76 ns apart at the slow corner
# (run F6). The drivers sit at the centre of their groups, and a group is
# kept small enough for a clock-pin slew under 0.15 ns at the typical corner:
# at most 10 registers within 60 um (100 um for the scattered ungated ones).

# Registers and clock gates that a port of the given patterns reaches, or
# that reach it, through combinational cells only.
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set sequential [dict create]
    foreach cell [all_registers -cells] {
        dict set sequential [sta::sta_to_db_inst $cell] 1
    }
    foreach inst [$block getInsts] {
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            dict set sequential $inst 1
        }
    }
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        set net [$bterm getNet]
        if {!$match || $net eq "NULL"} continue
        set seen [dict create]
        set queue [list $net]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            if {[dict exists $seen $current] || [$current getSigType] eq "CLOCK"} continue
            dict set seen $current 1
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {$forward && ![$iterm isInputSignal]} continue
                if {!$forward && ![$iterm isOutputSignal]} continue
                if {[dict exists $sequential $inst]} {
                    dict set found $inst 1
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL"} continue
                    if {$forward && [$other isOutputSignal]} { lappend queue $next }
                    if {!$forward && [$other isInputSignal]} { lappend queue $next }
                }
            }
        }
    }
    return [dict keys $found]
}

# Input pins of a net with their centres
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}

proc group_centre {group} {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    return [list $x $y]
}

# Clock drivers join no group, so the legalizer moves those that stand in the
# exclusive ring region out of it. A driver whose clock pins all belong to the
# ring group, such as the leaf buffer of u_tile2_slot1's read-data registers
# inside the region, joins that group, so that it stays beside its registers:
# pushed out to the region's edge, clk_leaf_205 drove one register 345 um
# away on F8b's block (0.288 ns at ss, 175 ps at tt at sign-off).
set ring_joined 0
proc join_ring {inst} {
    set group [[ord::get_db_block] findGroup ring_group]
    if {$group eq "NULL" || [$inst getGroup] ne "NULL"} return
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} return
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set owner [[$iterm getInst] getGroup]
        if {$owner eq "NULL" || [$owner getName] ne "ring_group"} return
        incr loads
    }
    if {$loads} {
        $group addInst $inst
        incr ::ring_joined
    }
}

# The registers of the core clock's two links (peak records and point cloud);
# the ring clock's are one small group beside its pins.
set port_patterns {pk_* pc_*}
set port_insts [port_registers $port_patterns]
puts "cts: [llength $port_insts] registers and clock gates on the ports of the core clock"

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set leaf_size  10
set leaf_span  [expr {60 * $dbu}]
set port_size  8
set port_span  [expr {100 * $dbu}]
set port_set   [dict create]
foreach inst $port_insts { dict set port_set $inst 1 }
set leaf_nets  {}

# Clock gate copies
set gates [lmap inst [$block getInsts] {expr {[string match *dlclkp* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads [net_loads $gated]
    set ports 0
    foreach load $loads {
        if {[dict exists $port_set [[lindex $load 0] getInst]]} { incr ports }
    }
    if {$ports} {
        set groups [split_loads $loads $port_size $port_span]
    } else {
        set groups [split_loads $loads $leaf_size $leaf_span]
    }
    # Leaf nets take plain names, since the builder's list of nets to skip
    # does not match names with brackets.
    foreach load $loads { [lindex $load 0] disconnect }
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $gated
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
        }
        set net [odb::dbNet_create $block clk_gate_net_[llength $leaf_nets]]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach load $group {
            [lindex $load 0] connect $net
        }
        $copy setLocation {*}[group_centre $group]
        $copy setPlacementStatus PLACED
        join_ring $copy
        lappend leaf_nets [$net getName]
        incr index
    }
    puts [format "cts: %s copied into %d gates (%d registers on port paths)" [$gate getName] [llength $groups] $ports]
}

# Leaf buffers of the ungated registers
set clock_net [[$block findBTerm clk] getNet]
set loads {}
set ports 0
foreach load [net_loads $clock_net] {
    set inst [[lindex $load 0] getInst]
    if {[[$inst getMaster] isBlock] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
    lappend loads $load
}
set index 0
foreach group [split_loads $loads $leaf_size [expr {100 * $dbu}]] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clk_leaf_$index]
    set net    [odb::dbNet_create $block clk_leaf_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    join_ring $buffer
    lappend leaf_nets [$net getName]
    incr index
}
puts "cts: [llength $loads] ungated registers of clk on $index leaf buffers"

# Enable cones of late inputs. pk_valid arrives 8.7 ns into the period and
# reaches u_ingest's clock gate through its enable OR, whose other inputs are
# registers of the ingest unit. Placed by wirelength, the OR stood by those
# registers (x = 900 um on F20's block), and the enable ran back through
# 1.73 ns of repeaters to the gate copies that clock the skid registers at
# x = 110 to 165 um, the worst setup path of runs F19 to F22 (clock gating
# check, +0.154 ns at ss on F22). The copies of a gate that clock port
# registers get their own copy of the enable's logic, from the gate back to
# the nets that an input port drives through its buffers, placed at those
# copies' centre; the other copies keep the original logic. Buffers on the
# way are passed through, not copied, and the copied cells read the same
# nets as the originals.
proc port_driven {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
# The logic driver of a net, past buffers that drive nothing else
proc logic_driver {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}
# Logic cells on paths from an input port to the net, within depth levels
proc port_cone {net depth} {
    set inst [logic_driver $net]
    if {$inst eq "NULL" || $depth == 0 || [[$inst getMaster] isBlock]} { return {} }
    set master [[$inst getMaster] getName]
    if {[string match *df* $master] || [string match *dl* $master] || [string match *conb* $master]} { return {} }
    set cone {}
    set on_path 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[port_driven [$iterm getNet]]} {
            set on_path 1
            continue
        }
        set below [port_cone [$iterm getNet] [expr {$depth - 1}]]
        if {[llength $below]} {
            set on_path 1
            lappend cone {*}$below
        }
    }
    if {$on_path} { lappend cone $inst }
    return $cone
}
set cone_copies 0
foreach gate $gates {
    set enable [[$gate findITerm GATE] getNet]
    set cone   [lsort -unique [port_cone $enable 4]]
    if {![llength $cone]} continue
    set root [logic_driver $enable]
    # Copies of this gate whose registers include port registers
    set targets {}
    foreach iterm [$enable getITerms] {
        set copy [$iterm getInst]
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "GATE"
            || ![string match *dlclkp* [[$copy getMaster] getName]]} continue
        set ports 0
        foreach load [[[$copy findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal] && [dict exists $port_set [$load getInst]]} { incr ports }
        }
        if {$ports} { lappend targets $iterm }
    }
    if {![llength $targets]} continue
    set xs [lmap iterm $targets {expr {[[$iterm getBBox] xCenter]}}]
    set ys [lmap iterm $targets {expr {[[$iterm getBBox] yCenter]}}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set copies [dict create]
    foreach inst $cone {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_port_copy"]
        dict set copies $inst $copy
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        join_ring $copy
    }
    foreach inst $cone {
        set copy [dict get $copies $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set out [odb::dbNet_create $block "[$inst getName]_port_copy_net"]
                [$copy findITerm $pin] connect $out
                continue
            }
            if {![$iterm isInputSignal]} continue
            set source [logic_driver $net]
            if {$source ne "NULL" && [dict exists $copies $source]} {
                # filled in below, once every copy has its output net
                continue
            }
            [$copy findITerm $pin] connect $net
        }
    }
    foreach inst $cone {
        set copy [dict get $copies $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [logic_driver [$iterm getNet]]
            if {$source ne "NULL" && [dict exists $copies $source]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect \
                    [[[dict get $copies $source] getFirstOutput] getNet]
            }
        }
    }
    set root_net [[[dict get $copies $root] getFirstOutput] getNet]
    foreach iterm $targets {
        $iterm disconnect
        $iterm connect $root_net
    }
    incr cone_copies [llength $cone]
    puts [format "cts: %s enable cone of %d cells (%s) copied for %d port copies at (%.1f, %.1f) um" \
        [$gate getName] [llength $cone] [join [lmap inst $cone {[$inst getMaster] getName}] " "] \
        [llength $targets] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "cts: $cone_copies enable-cone cells copied"

# Enable and test-enable trees of the gate copies. A gate's enable now
# reaches up to 436 copies over a whole list bank, and electrical repair made
# a chain of buffers of it (3.3 ns past the gating check at the slow corner on
# the global routes, run F8). Each net gets a tree of buf_8 as the scan
# enable does (flow/place.tcl): groups of 24 pins within 150 um, each level
# four times the span of the one below.
proc fanout_tree {net pins prefix} {
    set block [ord::get_db_block]
    set loads [lmap iterm $pins {
        set box [$iterm getBBox]
        list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set span [expr {150 * [$block getDbUnitsPerMicron]}]
    set level 0
    set count 0
    while {[llength $loads] > 24} {
        set next {}
        set index 0
        foreach group [split_loads $loads 24 $span] {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] ${prefix}_${level}_$index]
            set branch [odb::dbNet_create $block ${prefix}_net_${level}_$index]
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            $buffer setLocation {*}[group_centre $group]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] {*}[group_centre $group]]
            incr index
            incr count
        }
        set loads $next
        set span [expr {$span * 4}]
        incr level
    }
    return $count
}

set tree_index 0
foreach gate $gates {
    foreach pin {GATE SCE} {
        set net  [[$gate findITerm $pin] getNet]
        set pins [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin
                  && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
        }]
        if {[llength $pins] <= 24} continue
        set count [fanout_tree $net $pins gate_tree_$tree_index]
        puts [format "cts: %s %s of %d copies on a tree of %d buffers" [$gate getName] $pin [llength $pins] $count]
        incr tree_index
    }
}

# A copy of a gate on a port path is on it too.
set port_insts [port_registers $port_patterns]
connect_supplies
set_placement_padding -masters $tie_cell -left 1 -right 1
# A group beside the exclusive ring region can put its driver inside it.
detailed_placement -max_displacement {1000 1000}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# A tie cell beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Non-default rules on the trunk are left off: with them, post-tree repair
# can stop on ODB-0445 and global routing on GRT-0183.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The leaf drivers drive their registers directly.
set_cts_config -skip_nets $leaf_nets
clock_tree_synthesis \
    -root_buf          sky130_fd_sc_hd__clkbuf_16 \
    -buf_list          $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr         none

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock tree fixes
# ------------------------------------------------------------------------------

# The roots stand at the centre of their sinks, so the input's driving cell
# would drive a wire of a millimetre or more. A buffer beside each clock port,
# and a second one halfway to the roots when they are far, take that wire and
# delay every sink of the clock alike.
set block          [ord::get_db_block]
set relay_distance 1300.0
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    set box   [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMax] / 1000.0 + 20.0}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list $x $y] -buffer_name ${port}_port_buffer

    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set net    [[$buffer findITerm X] getNet]
    set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getBBox] : [continue]}}]
    set load_x [expr {[tcl::mathop::+ {*}[lmap box $loads {expr {[$box xCenter] / 1000.0}}]] / [llength $loads]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap box $loads {expr {[$box yCenter] / 1000.0}}]] / [llength $loads]}]
    if {abs($load_x - $x) + abs($load_y - $y) > $relay_distance} {
        insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -location [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]] \
            -buffer_name ${port}_relay_buffer
    }
}
estimate_parasitics -placement

# The tree builder stops branching at 15 sinks a region, and some branches of
# scattered registers then drive a millimetre or more of wire, past the SDC's
# slew limit. The loads of such a net are split in two halves along its longer
# side, and a copy of its buffer, fed from the same net and placed halfway to
# the second half, drives that half. No branch gains a stage.
proc split_clock_net {driver suffix} {
    set block  [ord::get_db_block]
    set net    [[$driver findITerm X] getNet]
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]

    set copy     [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]_$suffix"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    lassign [$driver getLocation] x y
    set x [expr {round(($x + [tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]) / 2)}]
    set y [expr {round(($y + [tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]) / 2)}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    join_ring $copy
}

# The slow-corner limit keeps register clock pins under about 0.13 ns at the
# typical corner, where sign-off judges clock slew against 0.15 ns.
set split_slew 0.22
for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
        if {[string match *_port_buffer* [$inst getName]] || [string match *_relay_buffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set worst 0.0
        set count 0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin clocks] eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            incr count
        }
        if {$worst > $split_slew && $count > 1} {
            lappend drivers $inst
            puts [format "cts: split %s, %d loads, slew %.3f ns" [$inst getName] $count $worst]
        }
    }
    if {![llength $drivers]} break
    foreach driver $drivers {
        split_clock_net $driver split$pass
    }
    estimate_parasitics -placement
}

# The builder drives the clock pins of two or three macros, up to 700 um
# apart, from one delay buffer, and their slew at the typical corner reached
# 0.21 ns. Each macro clock pin gets a buffer of its own, 4 um outside the
# macro edge that carries the pin.
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach name {clk0 clk1} {
        set pin [[$inst findITerm $name] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
                       [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
        set edge [lindex [lsort -integer -indices $gaps] 0]
        set step 4000
        switch $edge {
            0 { set x [expr {[$macro xMin] - $step}] }
            1 { set x [expr {[$macro xMax] + $step}] }
            2 { set y [expr {[$macro yMin] - $step}] }
            3 { set y [expr {[$macro yMax] + $step}] }
        }
        set buffer_name "[string map {. _} [$inst getName]]_${name}_buffer"
        insert_buffer -load_pins [get_pins [$inst getName]/$name] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name
        [[$inst findITerm $name] getNet] setSigType CLOCK
        incr macro_buffers
    }
}
puts "cts: $macro_buffers macro clock pins buffered"
estimate_parasitics -placement

# The builder hangs the register tree behind a chain of delay buffers, sized
# to the average of the macro branch, in which the gated branches come out
# earlier. The ungated registers, among them most port registers, then lag
# the clock's mean. Buffers of the chain are removed, nearest the register
# tree first, while that lag exceeds half a buffer.
proc tree_nets {root} {
    set nets  {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [[$current findITerm X] getNet]
        if {$net eq "NULL"} continue
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$load getMaster] getName]]} {
                lappend queue $load
            }
        }
    }
    return $nets
}

proc mean_latency {clock {nets {}}} {
    sta::worst_slack -max
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[llength $nets] && [get_full_name [get_nets -of_objects $pin]] ni $nets} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

set chain_lag 0.15
foreach clock {clk ring_clk} {
    set root [$block findInst clkbuf_regs_0_$clock]
    if {$root eq "NULL"} continue
    set nets [tree_nets $root]
    while {1} {
        set output [[[$root findITerm A] getNet] getFirstOutput]
        if {$output eq "NULL" || ![string match delaybuf_* [[$output getInst] getName]]} break
        set driver [$output getInst]
        set lag [expr {[mean_latency $clock $nets] - [mean_latency $clock]}]
        if {$lag < $chain_lag} break
        puts [format "cts: register tree of %s lags by %.3f ns, %s removed" $clock $lag [$driver getName]]
        set input  [[$driver findITerm A] getNet]
        set output [[$driver findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
        estimate_parasitics -placement
    }
}

source flow/clock_leaves.tcl
source flow/clock_window.tcl
source flow/clock_macros.tcl

estimate_parasitics -placement
# Tree buffers of the builder that drive ring-group clock pins only join the
# group too, before they are legalized.
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
        join_ring $inst
    }
}
puts "cts: $ring_joined clock drivers joined the ring region"

# The tree builder may put a buffer of clk inside the ring region, which is
# exclusive; the legalizer then moves it out by up to half the region's width
# (240 um), beyond its default of 500 sites (230 um).
detailed_placement -max_displacement {1000 1000}

# A clock buffer whose clock pins are still over the split limit once
# legalized is sized up, which keeps its site. Splitting (trial T20) and
# moving the buffer towards its load (trial T23) had changed nothing for
# clk_leaf_205, since the legalizer put it back on the region's edge.
estimate_parasitics -placement
set sized_up 0
for {set pass 0} {$pass < 2} {incr pass} {
    set sized {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sky130_fd_sc_hd__clkbuf_* $master]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set worst 0.0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin clocks] eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $split_slew} continue
        set bigger [dict get {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4
                              sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                              sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
                              sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
                              sky130_fd_sc_hd__clkbuf_16 {}} $master]
        if {$bigger eq ""} continue
        lappend sized [list $inst $bigger]
        puts [format "cts: size up %s to %s, slew %.3f ns" [$inst getName] $bigger $worst]
    }
    if {![llength $sized]} break
    foreach entry $sized {
        lassign $entry inst bigger
        $inst swapMaster [[ord::get_db] findMaster $bigger]
    }
    incr sized_up [llength $sized]
    estimate_parasitics -placement
}
if {$sized_up} {
    detailed_placement -max_displacement {1000 1000}
}

# ------------------------------------------------------------------------------
# Propagated constraints
# ------------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the mode's SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/bsu_func.sdc
time_test_controls
tighten_input_hold
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts [format "cts: before repair, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20

# Hold is repaired with margin at both corners, because routing and the
# sign-off extraction move the fast corner by a few tens of picoseconds.
set hold_margin 0.1
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement -max_displacement {1000 1000}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
connect_supplies

write_db $build/cts.odb
report_stage cts

set report $build/cts.rpt
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold  -digits 3 >> $report
report_clock_latency -digits 3 >> $report
