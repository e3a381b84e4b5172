# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================
# Chains 0 to 6 hold the clk registers in equal lengths, chain 7 the ring_clk
# registers. Each chain runs through a vertical strip of the core and snakes
# across it band by band.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clk_chains  7
set band_height [expr {round(40.0 * $dbu)}]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 50} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input {CLK A} {
                set pin [[$iterm getInst] findITerm $input]
                if {$pin ne "NULL"} {
                    set next [$pin getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# Registers by clock domain
set domain(clk) {}
set domain(ring_clk) {}
set roots {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [clock_root $clock_net]
    }
    set root [dict get $roots $clock_net]
    if {![info exists domain($root)]} {
        utl::error FLW 10 "scan flop [$inst getName] is clocked by '$root', which no chain serves"
    }
    lassign [$inst getLocation] x y
    lappend domain($root) [list $inst $x $y]
}

# Snake through bands of one strip: band by band from the bottom, and along
# each band in x, west to east and east to west in turn. The registers are
# sorted along the band first and then, stably, by band. The two sorts stood
# the other way round up to run F9, which ordered each chain by x alone and
# took every hop between far bands: 1.42 m of scan wire on F9's block
# (median hop 218 um, 3,657 hops over 100 um), against about 0.13 m in this
# order on the same placement (median 20 um, 53 over 100 um).
proc snake {registers band_height} {
    set ordered {}
    foreach register $registers {
        lassign $register inst x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $inst $band $key]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {lindex $item 0}]
}

set chains {}
set by_x [lsort -integer -index 1 $domain(clk)]
set count [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
    lappend chains [snake [lrange $by_x $first $last] $band_height]
}
lappend chains [snake $domain(ring_clk) $band_height]

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach scan_out unsynchronized. Such a register moves to the front.
# The first stages are the registers named meta, with or without a bit index,
# and with or without the cell suffix that synthesis appends to a register's
# instance name (u_cdc.u_ack_sync.meta$_DFF_P_).
proc first_stage {inst} {
    return [regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$_[A-Za-z0-9_]+)?$} [$inst getName]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc port_net {name} {
    global block
    foreach bterm [$block getBTerms] {
        if {[string map {"\\" ""} [$bterm getName]] eq $name} {
            return [list $bterm [$bterm getNet]]
        }
    }
    utl::error FLW 11 "no port $name"
}

set lengths {}
set hops {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set guard 0
    while {[first_stage [lindex $members end]] && [incr guard] < [llength $members]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    lassign [port_net "scan_in\[$chain\]"] in_port previous
    set last {}
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        set here [$inst getLocation]
        if {[llength $last]} {
            lappend hops [expr {(abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])) / double($dbu)}]
        }
        set last $here
    }

    # scan_out was tied low, directly or through a port buffer
    lassign [port_net "scan_out\[$chain\]"] out_port out_net
    set port_buffer "NULL"
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set port_buffer [[$iterm getInst] findITerm A]
        }
    }
    if {$port_buffer ne "NULL"} {
        set tie_net [$port_buffer getNet]
        $port_buffer disconnect
        $port_buffer connect $previous
    } else {
        set tie_net $out_net
        $out_port disconnect
        $out_port connect $previous
    }

    # Drop the tie cell when nothing else uses it
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    lappend lengths [llength $members]
}
puts "scan: chains of $lengths registers"
set hops [lsort -real $hops]
puts [format "scan: hops between registers %.0f um in all, median %.1f um, longest %.1f um, %d over 100 um" \
    [tcl::mathop::+ {*}$hops] [lindex $hops [expr {[llength $hops] / 2}]] [lindex $hops end] \
    [llength [lmap hop $hops {expr {$hop > 100.0 ? 1 : [continue]}}]]]

# ------------------------------------------------------------------------------
# Scan input buffers
# ------------------------------------------------------------------------------

# buffer_ports ran while the scan inputs had no loads, so each one gets its
# port buffer here, beside its pin, as every other input has one.
set core [$block getCoreArea]
set inset [expr {5 * [$block getDbUnitsPerMicron]}]
set scan_buffers 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [port_net "scan_in\[$chain\]"] in_port in_net
    set box [$in_port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [$in_net getName] -buffer_cell $driver_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_in${chain}_port_buffer
    incr scan_buffers
}
puts "scan: $scan_buffers scan input buffers"
