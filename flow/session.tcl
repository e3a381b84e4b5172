# ==============================================================================
# session.tcl  Session setup and reports of the placed stages
# ==============================================================================

proc open_stage {database} {
    global threads signal_layers clock_layers dont_use
    set_thread_count $threads
    read_libraries
    read_db $database
    read_sdc constraints/bsu_func.sdc

    # The test controls are left free in the flow so that their nets are
    # buffered and sized like any other.
    unset_case_analysis [get_ports {scan_en test_mode}]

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
