# ==============================================================================
# flow_ci.tcl  Constraint, macro and supply checks of the placed design
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
read_libraries
read_db $build/place.odb

# A damage script stands for a broken layout when the check itself is tested
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}

set failures 0
proc fail {message} {
    global failures
    puts "flow-ci: FAIL $message"
    incr failures
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# An object query that finds nothing is an error here, so that a constraint
# naming a missing port, pin or clock stops the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::flow_ci_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [flow_ci_@ {*}$args]
        if {[llength $found] == 0} {
            error "@ $args matches nothing"
        }
        return $found
    }]
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bsu_$mode.sdc"}]
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
set_parasitics_estimate
estimate_parasitics -placement

# An endpoint may go untimed in one mode when another mode times it, as scan
# inputs do. Unconstrained endpoints are listed for the comparison of the two
# modes; every other finding fails here.
set setup_report $build/flow_ci_check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set lines [split [string trim [read $handle]] \n]
close $handle
set endpoints {}
set other {}
set in_list 0
foreach line $lines {
    if {[regexp {unconstrained endpoint} $line]} {
        set in_list 1
    } elseif {[string match "  *" $line] && $in_list} {
        lappend endpoints [string trim $line]
    } elseif {[string trim $line] ne ""} {
        set in_list 0
        lappend other $line
    }
}
set handle [open $build/flow_ci_unconstrained_$mode.txt w]
puts -nonewline $handle [join [lsort $endpoints] \n][expr {[llength $endpoints] ? "\n" : ""}]
close $handle
if {[llength $other]} {
    fail "check_setup in mode $mode: [lindex $other 0] (see $setup_report)"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "flow-ci: $failures failures in mode $mode"
    exit 1
}
puts "flow-ci: mode $mode clean, [llength $endpoints] endpoints left to the other mode, [llength $macros] macros fixed and legal, every supply pin connected"
