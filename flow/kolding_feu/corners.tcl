# ------------------------------------------------------------------------
# corners.tcl: paths, SS and FF views, free scan enable
# ------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(TOP_BUILD)
set design       kolding_feu
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Port-flop latency of the partition at SS (ps) until the routed
# partition reports its own
set placeholder_latency 200.0

proc stage_db {stage} {
    return $::build_dir/$stage/$::design.odb
}

# ------------------------------------------------------------------------
# Liberty, SS and FF
# ------------------------------------------------------------------------

# Setup is repaired at SS and hold at both corners in one session. The
# partition's fast view is written from the same database as its slow one.
# A session that only reports timing sets session_corners to one corner
# before it sources this file.
if {![info exists session_corners]} {
    set session_corners {ss ff}
}
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$session_corners

set lib_dir $platform_dir/lib/NLDM
foreach {corner tag partition_lib} [list ss SS $::env(CHANNEL_LIB) ff FF $::env(CHANNEL_LIB_FF)] {
    if {$corner ni $session_corners} continue
    foreach flavour {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $partition_lib
}

# ------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------

# The functional mode holds scan_en at 0, which would leave the shift
# paths without hold repair. It is freed and timed as in shift: launched
# on clk with the shift budget (100 ps at most, 0 at least), over ten core
# cycles at the clk flops, and within the functional constraints' 1 ns
# crossing bound, which overrides the multicycle path, at the ring_clk
# flops. Until run T7 the crossing was cut here by false paths, and repair
# never saw it.
proc free_scan_enable {} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay {*}[at_mean_arrival clk] -max 100 $scan_enable
    set_input_delay {*}[at_mean_arrival clk] -min 0   $scan_enable
    set_multicycle_path 10 -setup -from $scan_enable
    set_multicycle_path 9  -hold  -from $scan_enable
}
