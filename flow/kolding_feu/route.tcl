# ------------------------------------------------------------------------
# route.tcl: antennas and detailed routing from the global route
# ------------------------------------------------------------------------

source flow/kolding_feu/corners.tcl
# Detailed routing takes most of the run: its thread count is pinned by the
# make variable TOP_ROUTE_THREADS, so that a run repeats exactly
set_thread_count $::env(ROUTE_THREADS)

read_db $build_dir/route/global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set out $build_dir/route

# ------------------------------------------------------------------------
# Room around the gated trees' roots, and a new global route
# ------------------------------------------------------------------------

source flow/kolding_feu/root_room.tcl
make_root_room

set_global_route_layers
pin_access
set report $out/congestion_root_room.rpt
file delete -force $report
global_route -congestion_iterations 50 -congestion_report_file $report -verbose -allow_congestion
set overflow 0
if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "Global route cells with overflow after the roots' moves: $overflow"
if {$overflow > 0} {
    error "global route overflows in $overflow cells after the roots' moves, detailed routing not started"
}

# ------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------

set violations [check_antennas -report_file $out/antenna_global_route.rpt]
puts "Antenna violations after global routing: $violations"
if {$violations > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}

# ------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------

# The router stops after ROUTE_ITERATIONS iterations (make variable
# TOP_ROUTE_ITERATIONS) and writes its database whatever is left open, so
# that the stage ends in a bounded time; the sign-off command's drc check
# judges what is left. A report of the open violations is written after
# every iteration (route_drc.rpt-N), so that their places can be read while
# the router runs.
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log -verbose 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 1

set violations [check_antennas -report_file $out/antenna.rpt]
puts "Antenna violations after detailed routing: $violations"

write_db  [stage_db route]
write_def $out/$design.def

# Parasitics for the timing repair of the ECO stage, extracted after the
# database is written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
file delete $design.totCap
