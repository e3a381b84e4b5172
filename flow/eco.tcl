# ==============================================================================
# eco.tcl  Timing repair on the routed block
# ==============================================================================

source flow/settings.tcl
source flow/session.tcl
source flow/repeater_chains.tcl
set ::clock_tree_built 1
open_stage $build/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_extracted {label} {
    puts [format "eco: %s, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Extraction drops the detailed router's patches from the database, so the
# routed database is extracted in a session of its own (flow/extract.tcl).
foreach corner $corners {
    read_spef -corner $corner $build/route_$corner.spef
}
# The port budgets count from the register nearest the clock's mean arrival,
# which the constraints choose when they are read. Read before the
# parasitics, they chose it on unloaded wires; in run F5 the stage then read
# the hold of pk_data[66] at +0.116 ns and sign-off at -0.008 ns. They are
# read again on the extracted parasitics.
read_sdc constraints/bsu_func.sdc
time_test_controls
tighten_input_hold
# The func constraints make every path from scan_in false, and shift mode
# times the hold of the chain heads behind them. On trial X1's block the
# heads of chains 4 and 5 sat 0.39 ns later on the tree than the register
# that the input budgets count from, and sign-off read shift-mode hold at
# -0.125 ns (tt) from scan_in[5]. Here those paths are timed for hold as in
# shift mode (the same minimum input delay), and stay false for setup.
unset_path_exceptions -from [get_ports {scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_propagated_clock [all_clocks]
report_extracted "routed"

# Sign-off extracts with its own rules, a few tens of picoseconds apart. In
# run F4 it read hold at ff 62 ps lower than this session on one input path
# (pk_data[66]); a hold margin of 0.12 ns (run F5) left that path as it was
# and raised the router's markers from 328 to 445, so the margin stays, and
# the input paths take the 0.1 ns of tighten_input_hold (flow/session.tcl).
# Setup is sized to a margin of 0.45 ns, near the base revision's figure at
# sign-off on earlier layouts (+0.409 ns): on the routed block of run F18,
# which read +0.003 ns with the list-bank-to-engine select paths worst, a
# margin of 0.05 ns ended the stage at +0.074 ns (63 cells changed), and
# 0.45 ns at +0.300 ns (trial X1, 91 cells, the same antenna rounds).
set setup_margin 0.45
set hold_margin  0.05

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_placement_padding -masters $tie_cell -left 1 -right 1

# Cells as they stand before repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# A net that the repair creates has no parasitics in this session, so a new
# buffer is sized for a load without wire. In run F8b 17 of the repair's 44
# buffers were clkbuf_1 or clkbuf_2, and 14 of them drove their routed nets
# above 0.5 ns of slew (wire37589 on the worst path: 1.03 ns, 0.89 ns of
# delay), so the two weakest sizes of each buffer are kept out here.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
# Delay cells are for hold. On run F24's block the electrical repair put a
# dlymetal6s2s_1 at the a221oi_4 output of the worst setup path (0.41 ns),
# so they are kept out until the hold repair.
set delay_cells {sky130_fd_sc_hd__dlymetal6s2s_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlyb*}
set_dont_use $delay_cells

# Slew and capacitance are repaired on the extracted parasitics. The
# estimator warns that it has no placement estimate for these nets
# (EST-0027); the repair still reads the extracted values.
if {[catch {repair_design -slew_margin 10 -cap_margin 10 -verbose} message]} {
    puts "eco: electrical repair stopped: $message"
}

# Repeater chains on the paths within the setup margin are thinned
# (flow/repeater_chains.tcl). The nets that this joins keep the extracted
# parasitics of one of their pieces in this session, so the sizing below
# reads them short; sign-off reads them whole. On F24's routed block the
# rule took the worst path's 13 repeaters after its mux to 4 (trial X6).
# Kept repeaters stand up to 600 um apart: on F25's block a stage took 0.26
# to 0.30 ns from 130 to 435 um of wire, a buf_16 over 435 um among them.
# A repeater may have three side loads, and a lone repeater whose pins lie
# within 80 um goes (flow/repeater_chains.tcl). Paths up to 0.8 ns are
# read: on F25's block the engine's candidate registers had 0.39 to 0.8 ns
# through eight such repeaters, which a limit of the setup margin left out.
report_extracted "before thinning"
thin_repeater_chains 0.8 600 3 80
report_extracted "after thinning (joined nets read short)"

# Setup is repaired by sizing and pin swaps only. On the routed block of run
# R11, buffer removal crashed the repair (signal 11 in Resizer::stitchTrees,
# from UnbufferMove), and buffering stopped it on RSZ-0074 (no tree from the
# global routes, which this session does not hold). A repair that stops is
# reported, and the stage goes on with what it has done.
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
                -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose} message]} {
    puts "eco: setup repair stopped: $message"
}
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}

# Only new and resized cells, and the tie cells, may move while they are
# legalized. Tie cells stay free because the legalizer keeps their padding
# only by moving them: in run R11 two locked tie cells ended up with new
# neighbours inside their padding.
# Cells that an earlier legalization left FIRM, some diodes and buffers among
# them, keep that status when the repair resizes them, and the legalizer
# never moves a FIRM cell (DPL-0033 on 3 cells in run F8). Changed cells are
# therefore made PLACED, and every locked cell gets its own status back.
puts "eco: [join_ring_region $before] new cells join the ring group"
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

# Tap cells come locked from the floorplan, and a legalizer pass with them
# free stops on DPL-0036, so only the cells locked here are freed.
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

# A resized cell can still overlap a neighbour that the first pass could not
# move. A second pass with the unchanged cells free mends that.
if {[catch {check_placement -verbose} message]} {
    puts "eco: placement not legal after the first pass ($message); legalized again"
    detailed_placement
    check_placement -verbose
}

# Changed cells: new, resized or moved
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
puts "eco: [llength $changed] cells added, resized or moved"

# Wires of every net on a changed cell are routed again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
puts "eco: [dict size $nets] nets routed again"

# The router destroys the old wires of the changed nets itself and only then
# gives their tracks back. Wires destroyed here beforehand stayed on its grid
# as blockages (trial E3 on the changed revision's stage).
# The nets routed again may leave a few global-routing cells over capacity
# (GRT-0116 stopped run F4 here, on 438 nets); the detailed router resolves
# local overflow, and its markers are counted below, so the stage goes on.
# With -end_incremental the congestion report went to a file named 0x05, so
# it is written from the router's markers.
global_route -end_incremental -allow_congestion
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    $category writeTR $build/eco_congestion.rpt
}
connect_supplies

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The routed database may still hold markers of the detailed-routing stage,
# which these passes keep working on. In run F4 the stage's 9 passes took
# 12 minutes and were still taking markers out when they stopped (402, 345,
# 328 in the last three, 1 to 2 minutes each), so up to 25 passes run now;
# the router stops early with no marker left, and the markers left are
# counted.
# An antenna round follows the converged routing: a diode where a net still
# breaks the rule, with a small margin, and the router's passes again. On run
# F6's routing one round took 349 antenna nets to 25 and the router back to
# 0 markers (trial T9); a second round took them to 6 but the two rounds cost
# about 90 minutes (trial T10), and a round run before convergence made the
# routing worse (run R11).
set route_options [list -output_drc $build/eco_drc.rpt -droute_end_iter 24 -verbose 1]
detailed_route {*}$route_options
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

# The routed block is written before each antenna round. In run F8 the
# round inserted 921 diodes and the router then refused the incremental
# guides as congested (DRT-0352), which ended the session with nothing
# written. A round that stops now leaves the block as it was before it.
# In run F8b one round took 370 antenna nets to 29 and the router from 12,495
# markers back to 0 in 17 passes (45 minutes at 4 threads), and a second
# round on that block took them to 10 in 13 minutes with no marker left.
# In run F9 the first round's 24 passes ended at 4 markers and 45 antenna
# nets, and a second round waiting for a clean routing never ran. The later
# steps now start from a nearly converged routing, whose few markers their
# own passes work on; run R11's rounds had started from 1,052.
set converged 100
write_db $build/eco.odb
set markers  [count_markers $build/eco_drc.rpt]
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
set rounds   0
set antenna_rounds 2
set round_stopped 0
while {$antennas > 0 && $rounds < $antenna_rounds && ($rounds == 0 || $markers < $converged)} {
    set saved_report [file exists $build/eco_drc.rpt]
    if {$saved_report} {
        file copy -force $build/eco_drc.rpt $build/eco_drc_before_antennas.rpt
    }
    if {[catch {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
        check_placement -verbose
        connect_supplies
        detailed_route {*}$route_options
    } message]} {
        puts "eco: antenna round stopped ($message); the block before it is kept"
        set round_stopped 1
        if {$saved_report} {
            file copy -force $build/eco_drc_before_antennas.rpt $build/eco_drc.rpt
        }
        break
    }
    connect_supplies
    write_db $build/eco.odb
    set markers  [count_markers $build/eco_drc.rpt]
    set antennas [check_antennas -report_file $build/eco_antennas.rpt]
    incr rounds
    puts "eco: antenna round $rounds, $markers routing violations, $antennas antenna violations"
}

# Pins whose nets break the rule, with their nets, from an antenna report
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

# A gate pin whose net still breaks the rule after the rounds gets a buffer
# beside it, so that the piece of net on the gate is a short stub. Three
# rounds on F8b's block left 10 nets, six of them on SRAM address and select
# pins, whose gate area of 0.06 um2 no diode makes up for against a met4 wire
# of some hundred microns. Buffers at the 10 pins took them to 0 with no
# router marker in 12 minutes at 3 threads (trial T19).
if {$antennas > 0 && $markers < $converged && !$round_stopped} {
    foreach report {eco_drc eco_antennas} {
        if {[file exists $build/$report.rpt]} {
            file copy -force $build/$report.rpt $build/${report}_before_buffers.rpt
        }
    }
    set before_buffers [list $markers $antennas]
    if {[catch {
        set antenna_buffers 0
        global_route -start_incremental
        dict for {name net_name} [antenna_pins $build/eco_antennas.rpt] {
            set load ""
            foreach pin [get_pins -of_objects [get_nets $net_name]] {
                if {[string map {\\ {}} [get_full_name $pin]] eq [string map {\\ {}} $name]} { set load $pin }
            }
            if {$load eq ""} {
                puts "eco: antenna pin $name not found on $net_name"
                continue
            }
            set box [[sta::sta_to_db_pin $load] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            insert_buffer -load_pins $load -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
                -buffer_name antenna_buffer_$antenna_buffers -net_name antenna_net_$antenna_buffers
            incr antenna_buffers
        }
        puts "eco: [join_ring_region $before] new cells join the ring group"
        set buffer_locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_buffer_* [$inst getName]]} {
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
        set markers  [count_markers $build/eco_drc.rpt]
        set antennas [check_antennas -report_file $build/eco_antennas.rpt]
        puts "eco: $antenna_buffers antenna buffers, $markers routing violations, $antennas antenna violations"
    } message]} {
        puts "eco: antenna buffers stopped ($message)"
        set markers -1
    }
    if {$markers >= 0 && $markers <= [lindex $before_buffers 0]} {
        connect_supplies
        write_db $build/eco.odb
    } else {
        puts "eco: the block before the antenna buffers is kept"
        lassign $before_buffers markers antennas
        foreach report {eco_drc eco_antennas} {
            if {[file exists $build/${report}_before_buffers.rpt]} {
                file copy -force $build/${report}_before_buffers.rpt $build/$report.rpt
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts "eco: $markers routing violations, $antennas antenna violations, $rounds antenna rounds"
