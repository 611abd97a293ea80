# ------------------------------------------------------------------------
# views.tcl: channel partition abstract and timing model, one corner
# ------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/feu_channel/settings.tcl
set_thread_count $thread_count

# One corner per session. With several corners loaded, every model gets
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

read_db $build_dir/$stage/$design.odb
read_corner_libraries $corner
set ::timing_views 1
read_checked_sdc $func_sdc
set_wire_parasitics

# Until the tree is built, the clock is ideal with the planned insertion
# delay as network latency, which the model's arcs include.
if {$stage in {floorplan power scan global_place place}} {
    estimate_parasitics -placement
    set_clock_latency $clock_latency [get_clocks clk]
} elseif {$stage in {detail_route final}} {
    read_spef $build_dir/$stage/$design.spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEW_DIR takes the views of an earlier stage, such as the first routed
# database on which the top is built while the partition's ECO runs
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set suffix [string tolower $corner]
file mkdir $view_dir
write_timing_model -library_name ${design}_$suffix $view_dir/${design}_$suffix.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
