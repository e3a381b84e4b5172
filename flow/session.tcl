# ==============================================================================
# session.tcl  Session setup and reports of the placed stages
# ==============================================================================

# The test controls are left free in the flow so that their nets are
# buffered and sized like any other. scan_en, which sign-off times in shift
# mode only (20 ns of 50 ns), gets a budget against the core clock here, so
# that timing repair sees its paths, hold among them. The budget leaves 8.9
# ns of the core period to its net, tighter than shift mode's 29.6 ns.
proc time_test_controls {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
    set_input_delay {*}$core -max 4.0 [get_ports scan_en]
}

# Sign-off's extraction read the hold slack of the peak-record inputs 62 ps
# lower at the fast corner than the flow's own (run F4: -0.008 ns at
# u_ingest's skid registers from pk_data[66], +0.054 ns in the ECO stage).
# The flow times the core clock's data inputs with 0.1 ns less minimum input
# delay than the mode's constraints, so that hold repair leaves that much more
# on their paths; the constraints handed to sign-off are unchanged.
proc tighten_input_hold {} {
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -min -0.1 [get_ports {pk_valid pk_data[*] pc_ready}]
}

# Cells that a repair adds join no group, and the legalizer pushes those that
# stand in the exclusive ring region out of it, away from the wires they cut;
# the placement stage lets its repair buffers join the ring group for that
# reason. In run F19 the slew repair's buffer for the nor4_4 _62327_, which
# stands in the region, went 103 um away to the region's edge, and that wire
# read 0.666 ns at ss. Each cell that is not in the dictionary before and
# stands in the region joins the ring group where it stands.
proc join_ring_region {before} {
    set block [ord::get_db_block]
    set group [$block findGroup ring_group]
    if {$group eq "NULL"} {
        return 0
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"
            || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    return $joined
}

proc open_stage {database} {
    global threads signal_layers clock_layers dont_use
    set_thread_count $threads
    read_libraries
    read_db $database
    read_sdc constraints/bsu_func.sdc

    time_test_controls
    tighten_input_hold

    set_dont_use $dont_use
    set_parasitics_estimate
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc report_stage {stage} {
    global build
    set report $build/$stage.rpt
    file delete -force $report
    report_worst_slack -max -digits 3 >> $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
    report_checks -path_delay max -scenes slow -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area
    puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Splits a list of {iterm x y} in halves along the longer side until each
# part holds at most size loads within a half-perimeter of span (dbu).
proc split_loads {loads size span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $size && $dx + $dy <= $span)} {
        return [list $loads]
    }
    set loads [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $size $span] \
                   [split_loads [lrange $loads $half end] $size $span]]
}
