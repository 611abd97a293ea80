# ------------------------------------------------------------------------
# global_route.tcl: global routing and timing repair on its parasitics
# ------------------------------------------------------------------------

source flow/kolding_feu/corners.tcl
source flow/kolding_feu/fences.tcl
source flow/kolding_feu/arrivals.tcl
set_thread_count 4

read_db [stage_db cts]
set ::clock_tree_built 1
read_sdc constraints/kolding_feu_func.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   $build_dir/route
file mkdir $out

# scan_en is freed as in the tree stage, so that repair sees shift hold
free_scan_enable
set_max_fanout 32 [current_design]

# ------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------

set_global_route_layers

# ------------------------------------------------------------------------
# Slew repair on placement estimates
# ------------------------------------------------------------------------

# Every repair on a global route's parasitics routes each changed net
# again incrementally, and each of those updates scans the whole routing
# grid (timed reruns: the first slew repair took 22 minutes for 2,857
# buffers on T16's tree database, the first hold repair 20 minutes for 12
# on R1's). Slew is therefore repaired first on placement estimates, with
# the same margins (on R1's tree database 1,773 buffers in 9 seconds), and
# the global route's parasitics are left the nets that the estimates got
# wrong (1,090 buffers in 5.4 minutes).
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 10
adopt_new_cells
detailed_placement

pin_access

# A full global route whose overflow is reported under the given name. The
# route is kept even when it overflows, so that the congestion map can be
# read. Detailed routing starts only without overflow.
proc route_globally {name} {
    set report $::out/$name.rpt
    file delete -force $report
    global_route -congestion_iterations 50 -congestion_report_file $report -verbose -allow_congestion
    write_guides $::out/$::design.guide
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

set overflow [route_globally congestion]
if {[gui::enabled]} {
    gui::dump_heatmap Routing $out/congestion.csv
}
puts "Global route cells with overflow: $overflow"
if {$overflow > 0} {
    write_db $out/global_route_failed.odb
    error "global route overflows in $overflow cells, detailed routing not started"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------
# Incremental repair
# ------------------------------------------------------------------------

# Repair runs on the first route's parasitics, and the repaired design is
# routed again in full. Run T9's incremental route during repair stopped with
# GRT-0228, an edge usage that had wrapped below zero (65535), a fault of
# the router's incremental update.
# Run T10 met setup here by 5.5 ps, hold by a few picoseconds and slew on
# every pin, and once routed and extracted it missed setup by 9.3 ps, hold
# at FF by 12.1 ps (scan inputs into the partitions) and slew on 474 pins
# by up to 171 ps, on long station nets driven by small cells. The margins
# cover those differences. Run T13, repaired here with margins of 20% of
# slew and 15 ps of setup, met setup by 6.2 ps and lost 17.8 ps of it once
# extracted (-11.6 ps, its data paths 4% slower than estimated), and 19
# pins were still up to 31% over the slew limit: the margins are now 40%
# and 25 ps.
# Hold is repaired on the second route's parasitics only (below), which
# the first route's hold buffers would change again.
repair_design -slew_margin 40 -cap_margin 10
repair_timing -setup -setup_margin 25 -repair_tns 100
adopt_new_cells
detailed_placement
set overflow [route_globally congestion_repair]
puts "Global route cells with overflow after repair: $overflow"

# ------------------------------------------------------------------------
# Hold repair on the repaired design's own route
# ------------------------------------------------------------------------

# The worst hold paths of both readings, written for reading at each
# global route: the functional mode with scan_en at 0, and scan_en free
proc write_hold_paths {file} {
    sta::redirect_file_begin $file
    set_case_analysis 0 [get_ports scan_en]
    puts "Functional mode, scan_en at 0"
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    unset_case_analysis [get_ports scan_en]
    puts "scan_en free, timed as in shift"
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
}

# Run T9 repaired on its first route's parasitics, and the full route of the
# repaired design moved hold from -4.9 ps to -29.9 ps at SS. Slew, setup and
# hold are therefore repaired again on the second route's parasitics, hold
# first in the functional mode, where the scan inputs are not timed, then
# with scan_en free. The few new cells are routed in a third full global
# route.
estimate_parasitics -global_routing
write_hold_paths $out/hold_global_route.rpt
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Hold slack after the second global route, scan_en free: %.1f ps" $hold_slack]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 40 -cap_margin 10
repair_timing -setup -setup_margin 25 -repair_tns 100
if {$hold_slack < 10.0} {
    set_case_analysis 0 [get_ports scan_en]
    if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5} message]} {
        puts "Functional hold repair stopped: $message"
    }
    unset_case_analysis [get_ports scan_en]
    if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5} message]} {
        puts "Hold repair with scan_en free stopped: $message"
    }
}
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "Cells added on the second route's parasitics: $cells_added"
# Without a fence of their own, the new buffers find no legal rows
# (DPL-0036 in the first attempt of run T10)
adopt_new_cells
detailed_placement
check_placement -verbose
set overflow [route_globally congestion_hold]
puts "Global route cells with overflow after hold repair: $overflow"
estimate_parasitics -global_routing
write_hold_paths $out/hold_global_route_repaired.rpt

# ------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------

set groups       [clock_groups]
set port_latency [read_port_latency $::env(CHANNEL_ARRIVAL) $placeholder_latency]
write_clock_report $out/clock_global_route.rpt $groups $port_latency "global route"

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns

# Detailed routing starts only from a clean global route with timing
# nearly met at SS. A database that fails these is written under another
# name, so that make does not take it for the stage's result.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$overflow > 0 || $setup_slack < -25.0} {
    write_db $out/global_route_failed.odb
}
if {$overflow > 0} {
    error "global route overflows in $overflow cells after repair, detailed routing not started"
}
if {$setup_slack < -25.0} {
    error [format "setup slack %.1f ps at global route, below the -25 ps at which detailed routing starts" $setup_slack]
}
write_db $out/global_route.odb
