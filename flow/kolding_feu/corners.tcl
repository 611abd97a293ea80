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

# ------------------------------------------------------------------------
# Routing layers and extraction
# ------------------------------------------------------------------------

# At the platform's flat 0.25 the first global route of run T4 overflowed
# only on the horizontal layers, in a south band of 13.2 um; the band is now
# 27.0 um. With M4 at 0.10 and M6 at 0.05, run T8 routed globally without
# overflow but put 79% of its wire on M2 to M4 and under 2% on M7, and its
# first detailed-routing iteration left 26,933 violations, 94% of them on M1
# to M4. M2 and M3, whose rules are the densest and which the cell pins
# need, therefore keep less of their tracks, and the long band routes go up:
# on T8's tree, these values cut the demand on M2 by a third and nearly
# tripled it on M7, with no overflow and +5.5 ps of setup before repair.
proc set_global_route_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach {layer adjustment} {M2 0.55 M3 0.45 M4 0.25 M5 0.25 M6 0.05 M7 0.10} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# ASAP7 has one RC set, which serves both corners
proc extract_stage {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    file delete $::design.totCap
    foreach corner $::session_corners {
        read_spef -corner $corner $spef
    }
}
