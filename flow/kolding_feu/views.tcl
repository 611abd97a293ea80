# ------------------------------------------------------------------------
# views.tcl: top-level abstract and timing model, one corner
# ------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(TOP_BUILD)
set view_dir     $::env(VIEW_DIR)
set design       kolding_feu
set corner       $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# One corner per session. With several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the next level.
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $::env(CHANNEL_VIEW_DIR)/feu_channel_[string tolower $corner].lib

read_db $build_dir/final/$design.odb

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# The top's SDC drives every input with BUFx2, the clock ports included.
# write_timing_model would count that driver into every arc, and the
# next level's tree already drives the pin, so set_driving_cell leaves
# the clock ports out while the SDC is read. OpenSTA has no command that
# removes a driving cell once it is set.
set clock_ports {clk ring_clk}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in $::clock_ports} continue
        set port
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set ::timing_views     1
read_sdc constraints/kolding_feu_func.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The SPEF is read after the SDC. An output load set after read_spef is
# not seen by the output nets' reduced parasitics, and the model's
# clock-to-output arcs came out 23 to 29 ps slow on run T15H.
read_spef $build_dir/final/$design.spef

# ------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------

set suffix [string tolower $corner]
file mkdir $view_dir
write_timing_model -library_name ${design}_$suffix $view_dir/${design}_$suffix.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
