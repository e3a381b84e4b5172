# ==============================================================================
# repeater_chains.tcl  Thinning of repeater chains on setup paths (ECO stage)
# ==============================================================================
#
# The placement and tree stages buffer long nets for slew and capacitance
# with the estimates of their own stage, and the weakest sizes stay where a
# short hop ends a long one. On run F24's routed block the worst path,
# engine_buffer[0] to u_halo_engine.u_match[1], crossed 2.1 mm from the mux
# beside u_tile2_slot1 to the engine through 17 single-load repeaters, the
# first seven of them dlymetal6s2s_1, clkbuf_1, clkbuf_2 or buf_4 within
# 350 um of the mux, 2.1 ns of its 4.4 ns. The ECO stage's setup repair
# sizes cells only (flow/eco.tcl), so such a chain stays as it is.
#
# A chain is a run of repeaters on a setup path, each but the last driving
# the next one and at most `side_loads` other pins. Of each chain the
# repeaters are kept whose places lie about `spacing` apart along the chain,
# the first one, next to the chain's driver, and the last one, which drives
# the chain's loads; the others are removed, and their other loads join the
# net of the kept repeater before them. A kept repeater takes at least the
# size that its next hop needs. The kept repeaters stay where they are, so
# no new place is chosen and nothing moves into a macro; only the nets of
# the chain change.
#
# On run F25's routed block the list banks' gate enables went back 1.4 mm
# from the engine to bank 0 through eight repeaters 130 to 435 um apart,
# each with a side load (the next branch of the enable tree), 2.3 ns of the
# worst path at ss; each stage took 0.26 to 0.30 ns whatever its length, so
# the stage count, not the wire, set the delay. A run of one or two
# repeaters is no chain: of those, a repeater is removed whose driver and
# loads, six at most, lie within `short_span` of one another (a repeater that the
# placement stage put in for an estimate that no longer holds; F25's path
# to the ingest gates had a buf_6 12 um from both its driver and its load).

# A repeater: a buffer that no repair of clocks, ports, hold or antennas put
# there. Hold buffers and antenna buffers keep their purpose; port buffers
# and clock buffers are not on data paths of the core.
proc chain_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlymetal6s2s)_[0-9]+$} $master]} { return 0 }
    set name [$inst getName]
    if {[regexp {^(hold|antenna|input|output|clk|clkbuf|gate_tree)} $name]} { return 0 }
    return 1
}

proc chain_place {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc chain_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Signal loads of the net on an instance's output
proc chain_loads {inst} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} { return {} }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength [$net getBTerms]]} { lappend loads PORT }
    return $loads
}

# Smallest size of a kept repeater for a hop of the given length (um)
proc chain_size {length} {
    if {$length > 450} { return sky130_fd_sc_hd__buf_16 }
    if {$length > 300} { return sky130_fd_sc_hd__buf_12 }
    if {$length > 120} { return sky130_fd_sc_hd__buf_8 }
    return sky130_fd_sc_hd__buf_6
}

# Half perimeter (um) of the places of the pins that a repeater's removal
# joins on one net: its input net's other pins and its output net's loads
proc repeater_span {inst} {
    set xs {}
    set ys {}
    foreach pin {A X} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { return 1e9 }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [chain_place [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc chain_strength {master} {
    if {[regexp {_([0-9]+)$} $master -> size]} { return $size }
    return 0
}

# Thins the chains of the setup paths with slack under `slack_limit` (ns).
# Returns the number of repeaters removed.
proc thin_repeater_chains {slack_limit spacing {side_loads 0} {short_span 0}} {
    set block [ord::get_db_block]
    set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                   -slack_max $slack_limit -sort_by_slack]
    set seen [dict create]
    set remove {}
    set resize {}
    set chains 0
    set shorts 0
    foreach path_end $paths {
        # Instances of the path's output pins, from start to end (the
        # path lists its pins from the end)
        set insts {}
        foreach pin [lreverse [[$path_end path] pins]] {
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
            if {![$iterm isOutputSignal]} continue
            lappend insts [$iterm getInst]
        }
        set count [llength $insts]
        for {set i 1} {$i < $count} {incr i} {
            set first [lindex $insts $i]
            if {![chain_repeater $first] || [dict exists $seen [$first getName]]} continue
            # The chain: repeaters from i on, each but the last driving the
            # next and at most side_loads other pins
            set chain [list $first]
            set j $i
            while {$j + 1 < $count} {
                set current [lindex $insts $j]
                set next [lindex $insts [expr {$j + 1}]]
                set loads [chain_loads $current]
                if {[llength $loads] > 1 + $side_loads || $next ni $loads || "PORT" in $loads
                    || ![chain_repeater $next]} break
                lappend chain $next
                incr j
            }
            set i $j
            foreach inst $chain { dict set seen [$inst getName] 1 }
            if {[llength $chain] < 3} {
                # A short run: one repeater of it whose pins all lie close
                if {$short_span > 0} {
                    foreach inst $chain {
                        if {[llength [[[$inst findITerm A] getNet] getBTerms]]
                            || [llength [[[$inst findITerm X] getNet] getBTerms]]} continue
                        set joined [expr {[llength [chain_loads $inst]]
                                          + [llength [[[$inst findITerm A] getNet] getITerms]] - 2}]
                        if {$joined <= 6 && [repeater_span $inst] <= $short_span} {
                            lappend remove [$inst getName]
                            incr shorts
                            break
                        }
                    }
                }
                continue
            }
            # Places along the chain, from the driver of its first repeater
            set head [lindex $insts [expr {[lsearch -exact $insts $first] - 1}]]
            set places [list [chain_place $head]]
            foreach inst $chain { lappend places [chain_place $inst] }
            set last_index [expr {[llength $chain] - 1}]
            # The first repeater stays: the chain's driver is a logic gate,
            # often a weak one (the a221oi_4 of F24's path drove 0.44 ns of
            # slew into its first 82 um)
            set kept {0}
            set from [lindex $places 1]
            for {set k 1} {$k < $last_index} {incr k} {
                # A repeater is kept when the hop to the next one would
                # reach past the spacing from the last kept place
                set next_place [lindex $places [expr {$k + 2}]]
                if {[chain_distance $from $next_place] > $spacing} {
                    lappend kept $k
                    set from [lindex $places [expr {$k + 1}]]
                }
            }
            lappend kept $last_index
            set removed [expr {[llength $chain] - [llength $kept]}]
            if {$removed == 0} continue
            incr chains
            # Hop lengths of the kept repeaters, to their next kept one or
            # to the chain's end
            set names {}
            for {set n 0} {$n < [llength $kept]} {incr n} {
                set k [lindex $kept $n]
                set inst [lindex $chain $k]
                if {$n + 1 < [llength $kept]} {
                    set hop [chain_distance [lindex $places [expr {$k + 1}]] \
                                 [lindex $places [expr {[lindex $kept [expr {$n + 1}]] + 1}]]]
                    set size [chain_size $hop]
                    if {[chain_strength $size] > [chain_strength [[$inst getMaster] getName]]} {
                        lappend resize [list $inst $size]
                    }
                }
                lappend names [$inst getName]
            }
            for {set k 0} {$k < [llength $chain]} {incr k} {
                if {$k ni $kept} { lappend remove [[lindex $chain $k] getName] }
            }
            puts [format "repeater chains: %s, %d repeaters over %.0f um, kept %s" \
                      [[[$head getFirstOutput] getNet] getName] [llength $chain] \
                      [chain_distance [lindex $places 0] [lindex $places end]] $names]
        }
    }
    # The cells are changed in the database, whose callbacks keep timing
    # and the incremental global route up to date. remove_buffers stopped
    # the ECO stage with the incremental route open (GRT-0703, trial X6).
    foreach entry $resize {
        lassign $entry inst size
        $inst swapMaster [[$block getDb] findMaster $size]
    }
    foreach name $remove {
        set inst [$block findInst $name]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
    }
    puts "repeater chains: [llength $paths] paths under ${slack_limit} ns, $chains chains thinned,\
          [llength $remove] repeaters removed ($shorts of them short hops), [llength $resize] sized up"
    return [llength $remove]
}
