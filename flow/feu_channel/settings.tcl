# ------------------------------------------------------------------------
# settings.tcl: channel partition floorplan and flow settings
# ------------------------------------------------------------------------

set design        feu_channel
set build_dir     [expr {[info exists ::env(CHANNEL_BUILD)] ? $::env(CHANNEL_BUILD) : "build/feu_channel"}]
set thread_count  8
set func_sdc      constraints/feu_channel_func.sdc

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# Growth of the cell area from the scan netlist to routing. Run P8 grew
# by 1.1% (5,479.7 to 5,540.4 um2), so the core is sized for +1%, and its
# sides are rounded down so that the routed partition does not fall below
# the 54% target.
set target_utilization  0.54
set growth_low          0.00
set growth_high         0.02
set aspect_ratio        2.0
set core_margin         1.08
set width_grid          0.432
set height_grid         2.16

set sram_master         fakeram_256x64
set sram_halo           2.16
set sram_gap            1.0
set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

set pin_layer           M5
set pin_pitch           0.288
set pin_width           0.024
set pin_length          0.240
set group_gap           1.44
set port_flop_reach     10.0

set north_groups {
    configuration {cfg_threshold cfg_max_passes}
    samples       {smp_valid smp_up smp_data}
    clock         {clk rst_n}
    seeds         {seed_valid seed_data}
    scan          {scan_en scan_in scan_out}
}
set south_groups {
    results       {res_valid res_data res_credit}
    status        {sts_pair_cycles sts_pass_cycles sts_pairs sts_discards sts_seed_misses sts_drops sts_saturations sts_unconverged}
}

# ------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.54
set strap_layer         M5
set strap_width         0.12
set strap_spacing       0.072
set strap_pitch         4.32
set strap_offset        1.08

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

set chain_count         4
set scan_flop_pattern   {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}

# ------------------------------------------------------------------------
# Placement and timing
# ------------------------------------------------------------------------

set signal_layers       M2-M5
set clock_layers        M4-M5
set top_routing_layer   M5
set place_density       0.55
set clock_latency       240
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------

set clock_wire_layer       M5
set clock_root_buffer      BUFx12f_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size     24
set clock_cluster_diameter 30
set sram_buffer_offset     2.0
set clock_leaf_tolerance   10.0
set clock_leaf_levels      2
set clock_branch_reach     40.0
set clock_leaf_sizes       {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_branch_sizes     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_clock_buffers     {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                            BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set setup_margin           20
set hold_margin            10
set hold_buffer_percent    10
set port_buffer_cell       BUFx4_ASAP7_75t_R
set eco_setup_margin       5
set eco_hold_margin        5
set eco_slew_margin        5

# Shift mode's minimum input delay of scan_en, so that its paths to the
# SE pins get hold repair in the functional session
set scan_enable_min_delay  9

# ------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------

set layer_adjustments      {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set route_iterations       64
set fill_cells             {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                            FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
set physical_only_cells    [list $tap_master {*}$fill_cells]

# ------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------

# Scan twin of a plain flop master, or "" for any other master
proc scan_master_name {master_name} {
    global scan_flop_pattern
    if {![regexp $scan_flop_pattern $master_name -> size flavour]} {
        return ""
    }
    return SDFHx${size}_ASAP7_75t_$flavour
}

# Ports of a group, in the order of its names and buses in bit order
proc group_ports {block names} {
    set found {}
    foreach bterm [$block getBTerms] {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
        set rank [lsearch -exact $names $base]
        if {$rank >= 0} {
            lappend found [list $rank [expr {$bit eq "" ? 0 : $bit}] $bterm]
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}
