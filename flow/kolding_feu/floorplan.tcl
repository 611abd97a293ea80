# ------------------------------------------------------------------------
# floorplan.tcl: strip outline, partitions, fences, taps and pins
# ------------------------------------------------------------------------

source flow/kolding_feu/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(CHANNEL_LEF)

read_verilog $build_dir/synth/$design.v
link_design $design
set_dont_use $dont_use
read_sdc constraints/kolding_feu_func.sdc

set block [ord::get_db_block]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Round up to a multiple of the grid, in microns
proc snap_up {microns grid} {
    return [expr {ceil($microns / $grid - 1e-6) * $grid}]
}

# ------------------------------------------------------------------------
# Partitions, by master
# ------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "feu_channel"} {
        lappend partitions [$inst getName] $inst
    }
}
set partitions [lsort -dictionary -stride 2 -index 0 $partitions]
if {[llength $partitions] != 16} {
    error "expected eight feu_channel instances, found [expr {[llength $partitions] / 2}]"
}

set master           [[lindex $partitions 1] getMaster]
set partition_width  [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

# Partition pins sit on M5 tracks, so partition origins and the central
# section step on the M5 pitch. Bands are whole rows.
set m5_pitch       0.048
set row_height     0.270
set channel_width  10.0
set center_width   40.0
set band_height    [snap_up 13.0 $row_height]

# The south band carries the result and status buses of all eight
# partitions to the center, which did not route in a band as high as the
# north one
set south_height   [snap_up 27.0 $row_height]
set end_margin     5.5

# The outer rails need room for their vias, so the core stops two rows
# short of the die at the north and south edges.
set core_margin    [expr {2 * $row_height}]

set partition_pitch [snap_up [expr {$partition_width + $channel_width}] $m5_pitch]
set channel_width   [expr {$partition_pitch - $partition_width}]

set origin_x {}
set x [snap_up $end_margin $m5_pitch]
for {set beam 0} {$beam < 8} {incr beam} {
    lappend origin_x $x
    if {$beam == 3} {
        set center_left  [expr {$x + $partition_pitch}]
        set center_right [expr {$center_left + $center_width}]
        set x [snap_up [expr {$center_right + $channel_width}] $m5_pitch]
    } else {
        set x [expr {$x + $partition_pitch}]
    }
}
set die_width  [snap_up [expr {[lindex $origin_x 7] + $partition_width + $end_margin}] $m5_pitch]
set row_bottom $south_height
set row_top    [expr {$south_height + $partition_height}]
set die_height [expr {2 * $core_margin + [snap_up [expr {$row_top + $band_height - 2 * $core_margin}] $row_height]}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $row_height $core_margin [expr {$die_width - $row_height}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, bands %.3f and %.3f um" \
    $die_width $die_height $partition_width $partition_height $channel_width \
    $south_height [expr {$die_height - $row_top}]]

# ------------------------------------------------------------------------
# Partition row
# ------------------------------------------------------------------------

foreach {name inst} $partitions {
    regexp {(\d+)$} $name -> beam
    $inst setOrient R0
    $inst setOrigin [dbu [lindex $origin_x $beam]] [dbu $row_bottom]
    $inst setPlacementStatus FIRM
}

# Channels and end margins carry routing and power only. Their rows are
# cut, which keeps cells and taps out. Placement blockages would do the
# same, but the global placer counts every blockage against each fence
# and then diverges (GPL-0304).
# The row beside each partition's north and south edges is cut too. The
# rails follow the rows, and with the rows running up to a partition the
# M1 and M2 rails on its edge lay 9 nm into its obstruction (8 shorts in
# run T13's routing check, one for each partition). The bands' M5 straps
# of either net stop 0.25 to 0.52 um short of a partition (run T13), so
# they reach the rails of the next rows out, and no row is left with a
# rail fed only from the channels' straps, as the north edge rail of run
# T10 was (25 mV, own check top_ir_drop).
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [expr {$channel_width + $row_height}] \
    -halo_width_y $row_height

# ------------------------------------------------------------------------
# Central fence
# ------------------------------------------------------------------------

# The central units and the top module's own cells (reset retiming, ties)
# fill the central section and the band ends above and below it. The
# stations are fenced after global placement, which diverges with many
# small fences (GPL-0307).
set central_units {u_ring_node u_seed_router u_pair_solver u_point_fifo u_core_reset u_ring_reset}
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split $name /] 0]
    if {$unit in $central_units || ($unit eq $name && ![$inst isPlaced])} {
        lappend members $inst
    }
}
set core [$block getCoreArea]
fence central [list [dbu $center_left] [$core yMin] [dbu $center_right] [$core yMax]] $members
puts "Central fence: [llength $members] cells"

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Each lane and its four chains enter right above their partition
for {set beam 0} {$beam < 8} {incr beam} {
    set left  [lindex $origin_x $beam]
    set right [expr {$left + $partition_width}]
    set lane  [bus smp_data [expr {24 * $beam}] [expr {24 * $beam + 23}]]
    set scan  [concat [bus scan_in [expr {4 * $beam}] [expr {4 * $beam + 3}]] \
                      [bus scan_out [expr {4 * $beam}] [expr {4 * $beam + 3}]]]
    set_io_pin_constraint -pin_names [concat $lane $scan] -region top:$left-$right
}

# The clock enters at the exact middle of the north edge
set middle [snap_up [expr {($center_left + $center_right) / 2}] $m5_pitch]
place_pin -pin_name clk -layer M5 -location [list [expr {$middle + 0.012}] $die_height] \
    -pin_size {0.024 0.5} -force_to_die_boundary

set north_center [concat smp_valid smp_up seed_valid [ports seed_data*] rst_n scan_en \
                         [bus scan_in 32 34] [bus scan_out 32 34]]
set_io_pin_constraint -pin_names $north_center -region top:$center_left-$center_right
set_io_pin_constraint -pin_names [ports pt_*] -region bottom:$center_left-$center_right

set ring_west [concat [ports ring_in_*] ring_clk ring_rst_n]
set_io_pin_constraint -pin_names $ring_west -region left:$row_top-$die_height
set_io_pin_constraint -pin_names [ports ring_out_*] -region right:$row_top-$die_height

place_pins -hor_layers M4 -ver_layers M5

# ------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------

report_design_area
write_db  [stage_db floorplan]
write_def $build_dir/floorplan/$design.def
