# ==============================================================================
# clock_window.tcl  Port registers of the core clock brought near its mean
# ==============================================================================
# Sourced by cts.tcl after the tree and its fixes, with port_insts set to the
# registers and clock gates on the core clock's port paths.
#
# Sign-off holds each of them within 0.5 ns of the mean register arrival of
# the clock, at every corner. They are judged in units: a clock gate with the
# registers that it drives (its clock pin early, its registers one gate delay
# later), or the port registers on one tree net. A unit that ends later than
# late_bound after the mean at the slow corner is made one stage earlier, and
# one that starts earlier than early_bound before it one stage later, as the
# steps below describe.

proc pin_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return "" }
    return [get_property $pin arrival_max_rise]
}

proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

# Units as {moved judged}: the clock pins that a move reconnects, and the
# clock pins whose span is judged.
proc window_units {port_insts} {
    set port_set [dict create]
    foreach inst $port_insts { dict set port_set $inst 1 }
    set units {}
    set plain [dict create]
    foreach inst $port_insts {
        if {[is_clock_gate $inst]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set driver [[$clock getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} continue
        dict lappend plain [[$clock getNet] getName] $clock
    }
    dict for {net pins} $plain {
        lappend units [list $pins $pins]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set judged [list [$inst findITerm CLK]]
        set port [dict exists $port_set $inst]
        foreach iterm [$gated getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend judged $iterm
            if {[dict exists $port_set [$iterm getInst]]} { set port 1 }
        }
        if {$port} {
            lappend units [list [list [$inst findITerm CLK]] $judged]
        }
    }
    return $units
}

# Earliest and latest arrival of a unit's judged pins, less the mean
proc unit_span {judged mean} {
    set arrivals {}
    foreach iterm $judged {
        set arrival [pin_arrival $iterm]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { return {} }
    return [list [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers that a step may take out: the tree builder's delay buffers, and the
# repeaters of cts.tcl, whose removal leaves a wire of twice their spacing.
proc removable {name} {
    return [expr {[string match delaybuf_* $name] || [string match clk_repeater_* $name]}]
}

# Drivers of a clock pin up to the clock port or a clock gate
proc driver_chain {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
    return $chain
}

# The bounds leave part of sign-off's 0.5 ns to routing, which made the
# latest unit 0.08 ns later and the earliest 0.02 ns earlier in trial T5 (at
# global routing). A clock buffer stage is about 0.3 ns at the slow corner.
#
# The tree builder balances branches with chains of delay buffers, and the
# gates' copies stand behind such chains. A late unit is made earlier by
# taking out a delay buffer or repeater above it: the one nearest to it whose removal
# leaves every port unit below it within the bound, which moves all of them,
# and every other register below it, one stage earlier. Its loads join its
# input net, so no net gains more than the buffer's few loads. An early unit
# gets a clock buffer of its own, one stage later.
set late_bound   0.3
set early_bound  0.4
set port_stage   0.3
set window_index 0
set block [ord::get_db_block]
for {set pass 0} {$pass < 24} {incr pass} {
    set mean  [mean_latency clk]
    set units [window_units $port_insts]
    set spans {}
    set chains {}
    foreach unit $units {
        lappend spans  [unit_span [lindex $unit 1] $mean]
        lappend chains [lmap inst [driver_chain [lindex [lindex $unit 0] 0]] {$inst getName}]
    }

    # Late units, latest first. Each takes out buffers above it, nearest
    # first, until it ends within the bound; shift counts the stages that
    # this pass takes from each unit.
    set count [llength $units]
    set shift [lrepeat $count 0]
    set order {}
    for {set i 0} {$i < $count} {incr i} {
        set span [lindex $spans $i]
        if {[llength $span] && [lindex $span 1] > $late_bound} {
            lappend order [list $i [lindex $span 1]]
        }
    }
    set removed {}
    set pushed  [dict create]
    foreach entry [lsort -real -decreasing -index 1 $order] {
        set i [lindex $entry 0]
        lassign [lindex $spans $i] early late
        foreach name [lindex $chains $i] {
            if {$late - [lindex $shift $i] * $port_stage <= $late_bound} break
            if {![removable $name] || $name in $removed} continue
            set below {}
            set blockers {}
            set movable 1
            for {set j 0} {$j < $count} {incr j} {
                if {$name ni [lindex $chains $j] || ![llength [lindex $spans $j]]} continue
                lappend below $j
                lassign [lindex $spans $j] other_early other_late
                set other_shift [lindex $shift $j]
                if {$other_early - ($other_shift + 1) * $port_stage >= -$early_bound} continue
                if {$other_late - ($other_shift - 1) * $port_stage >= $late_bound} { set movable 0 }
                lappend blockers $j
            }
            if {[llength $blockers]} {
                # Early units below block the removal. Where each of them can
                # take a stage, they get one and the removal waits for the
                # next pass.
                if {$movable} {
                    foreach j $blockers { dict set pushed $j 1 }
                    break
                }
                continue
            }
            set driver [$block findInst $name]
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
            lappend removed $name
            foreach j $below {
                lset shift $j [expr {[lindex $shift $j] + 1}]
            }
            puts [format "cts: window, %s removed above %d port units, for one ending at %+.3f ns" \
                $name [llength $below] $late]
        }
    }
    if {[llength $removed]} {
        estimate_parasitics -placement
        continue
    }

    set added 0
    set index -1
    foreach unit $units span $spans {
        incr index
        if {![llength $span]} continue
        lassign $span early late
        if {$late + $port_stage >= $late_bound} continue
        if {$early >= -$early_bound && ![dict exists $pushed $index]} continue
        set moved [lindex $unit 0]
        set pins [lmap iterm $moved {get_pins [pin_name $iterm]}]
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $moved {[$iterm getBBox] xCenter}]] / double([llength $moved]) / 1000.0}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $moved {[$iterm getBBox] yCenter}]] / double([llength $moved]) / 1000.0}]
        insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location [list $x $y] \
            -buffer_name clk_window_$window_index -net_name clknet_window_$window_index
        # The buffer and its net take a number after the names given.
        set buffer [[[[lindex $moved 0] getNet] getFirstOutput] getInst]
        [[$buffer findITerm X] getNet] setSigType CLOCK
        puts [format "cts: window, %s and %d more at %+.3f to %+.3f ns, %s added" \
            [pin_name [lindex $moved 0]] [expr {[llength $moved] - 1}] $early $late [$buffer getName]]
        incr window_index
        incr added
    }
    estimate_parasitics -placement
    if {!$added} break
}

set mean  [mean_latency clk]
set worst 0.0
foreach unit [window_units $port_insts] {
    set span [unit_span [lindex $unit 1] $mean]
    foreach value $span {
        if {abs($value) > abs($worst)} { set worst $value }
    }
}
puts [format "cts: port registers of clk at most %+.3f ns from the mean of %.3f ns at the slow corner" $worst $mean]
