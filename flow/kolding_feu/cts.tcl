# ------------------------------------------------------------------------
# cts.tcl: clk trunk, station trees, delay chains, timing repair
# ------------------------------------------------------------------------

source flow/kolding_feu/corners.tcl
source flow/kolding_feu/fences.tcl
source flow/kolding_feu/arrivals.tcl
set_thread_count 4

read_db $build_dir/cts/central.odb
read_sdc constraints/kolding_feu_func.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is 51 ohm/um. Most clock wire here
# is the trunk and the feeds, which route on M6 and M7.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7

set db    [ord::get_db]
set block [ord::get_db_block]
set out   $build_dir/cts

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_latency [read_port_latency $::env(CHANNEL_ARRIVAL) $placeholder_latency]

# ------------------------------------------------------------------------
# Partitions and stations
# ------------------------------------------------------------------------

# They come off clk unconnected from the central tree's session
set partitions   [dict create]
set station_pins [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)$} $name -> beam
        dict set partitions $beam [$inst findITerm clk]
    } elseif {[regexp {^u_(north|south)_(\d+)/} $name -> side beam] && [$inst findITerm CLK] ne "NULL"} {
        dict lappend station_pins ${side}_$beam [$inst findITerm CLK]
    }
}
if {[dict size $partitions] != 8 || [dict size $station_pins] != 16} {
    error "expected 8 partitions and 16 stations, found [dict size $partitions] and [dict size $station_pins]"
}

# ------------------------------------------------------------------------
# Trunk geometry
# ------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set core       [$block getCoreArea]
set rows       [lmap row [$block getRows] {$row getBBox}]
set row_height [[lindex $rows 0] dy]

lassign [center [$clock_port getBBox]] entry_x entry_y
set band_bottom 0
set beam_at [dict create]
dict for {beam iterm} $partitions {
    dict set beam_at [lindex [center [$iterm getBBox]] 0] $beam
    set band_bottom [expr {max($band_bottom, [[[$iterm getInst] getBBox] yMax])}]
}

# Trunk buffers stand on the row in the middle of the north band
set trunk_y [expr {[$core yMin] + round((($band_bottom + [$core yMax]) / 2.0 - [$core yMin]) / $row_height) * $row_height}]

proc snap_to_row {y} {
    return [expr {[$::core yMin] + int(($y - [$::core yMin]) / $::row_height) * $::row_height}]
}

proc on_row {x y} {
    foreach box $::rows {
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] + [dbu 1.0] <= $x && $x <= [$box xMax] - [dbu 1.0]} {
            return 1
        }
    }
    return 0
}

# Each side is a binary tree over its four partition pins, branching at
# the midpoint of the pins below each branch point, so every pin is
# reached over the same wire length
proc branch_points {xs} {
    if {[llength $xs] == 1} {
        return [list leaf [lindex $xs 0]]
    }
    set half [expr {[llength $xs] / 2}]
    return [list node [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
        [branch_points [lrange $xs 0 $half-1]] [branch_points [lrange $xs $half end]]]
}

# ------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------

set trunk_master BUFx12f_ASAP7_75t_L
set root_master  BUFx16f_ASAP7_75t_L

proc add_buffer {name master_name x y input_net {output_net ""}} {
    if {![on_row $x $y]} {
        error "no row under $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    set master [$::db findMaster $master_name]
    set inst   [odb::dbInst_create $::block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [snap_to_row $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    if {$output_net eq ""} {
        set output_net [odb::dbNet_create $::block [regsub {^clock_} $name clk_]]
        $output_net setSigType CLOCK
    }
    [$inst findITerm Y] connect $output_net
    return $output_net
}

set trunk_nets [list [add_buffer clock_root $root_master $entry_x [expr {$entry_y - [dbu 1.0]}] $clock_net]]
set root_net   [lindex $trunk_nets 0]

# The central tree moves from the port to its own net, fed by its delay
# chain below
set central_net [odb::dbNet_create $block clk_central]
$central_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "clock_root"} {
        $iterm disconnect
        $iterm connect $central_net
    }
}

set leaf_nets [dict create]
proc build_branch {tree side input_net path} {
    set x [lindex $tree 1]
    if {[lindex $tree 0] eq "leaf"} {
        set beam [dict get $::beam_at $x]
        dict set ::leaf_nets $beam [add_buffer clock_leaf_$beam $::trunk_master $x $::trunk_y $input_net]
        return
    }
    set net [add_buffer clock_trunk_$side$path $::trunk_master $x $::trunk_y $input_net]
    lappend ::trunk_nets $net
    build_branch [lindex $tree 2] $side $net ${path}0
    build_branch [lindex $tree 3] $side $net ${path}1
}

# From the entry to the first branch point of a side, repeaters stand at
# most 125 um apart
foreach side {west east} sign {-1 1} {
    set xs {}
    foreach x [dict keys $beam_at] {
        if {($x - $entry_x) * $sign > 0} {
            lappend xs $x
        }
    }
    set xs     [lsort -integer $xs]
    set tree   [branch_points $xs]
    set span   [expr {abs([lindex $tree 1] - $entry_x)}]
    set stages [expr {int(ceil(double($span) / [dbu 125.0]))}]
    set net    $root_net
    for {set stage 1} {$stage < $stages} {incr stage} {
        set x   [expr {$entry_x + $sign * $span * $stage / $stages}]
        set net [add_buffer clock_trunk_${side}_repeater_$stage $trunk_master $x $trunk_y $net]
        lappend trunk_nets $net
    }
    build_branch $tree $side $net ""
    puts [format "Trunk %s: %d pins, %d repeaters, %.1f um from the entry to a pin" $side [llength $xs] \
        [expr {$stages - 1}] [ord::dbu_to_microns [expr {$span + abs([lindex $xs end] - [lindex $xs 0]) / 2}]]]
}

# ------------------------------------------------------------------------
# Station feeds and delay chains
# ------------------------------------------------------------------------

# Each leaf drives its partition's clk pin, the north station's delay
# chain and a feed down to the south band, where the south station's
# chain stands. The central chain stands beside the central tree's root,
# fed from the entry. Every chain ends in a trim buffer whose size sets
# the last few picoseconds, and drives only a short wire, so that the
# trim stays independent of the placement.
# The chains are SLVT, whose delay changes least from SS to FF (1.74
# times for five BUFx2, against 1.88 in LVT and 2.07 in RVT). The
# partition's tree to its port flops changes by only 1.40 times (run P8),
# since much of it is wire, so LVT chains left the north stations 25 to
# 33 ps early at FF once tuned at SS (run T15H).
set pad_master   BUFx2_ASAP7_75t_SL
set trim_masters {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
                  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set chains [dict create]

set south_y [expr {([$core yMin] + [[[[dict get $partitions 0] getInst] getBBox] yMin]) / 2}]
dict for {beam iterm} $partitions {
    set leaf [dict get $leaf_nets $beam]
    set x    [lindex [center [$iterm getBBox]] 0]
    $iterm connect $leaf

    foreach side {north south} {
        set net [odb::dbNet_create $block clk_${side}_$beam]
        $net setSigType CLOCK
        foreach pin [dict get $station_pins ${side}_$beam] {
            $pin connect $net
        }
    }
    dict set chains north_$beam [list $leaf [$block findNet clk_north_$beam] $x [expr {$trunk_y + 2 * $row_height}] 1 $pad_master]

    set feed [add_buffer clock_south_feed_$beam $root_master $x [expr {$trunk_y - 2 * $row_height}] $leaf]
    lappend trunk_nets $feed
    dict set chains south_$beam [list $feed [$block findNet clk_south_$beam] $x $south_y 1 $pad_master]
}

set x 0
set y 0
set loads [$central_net getITerms]
foreach iterm $loads {
    lassign [center [[$iterm getInst] getBBox]] load_x load_y
    incr x [expr {$load_x / [llength $loads]}]
    incr y [expr {$load_y / [llength $loads]}]
}
set feed [add_buffer clock_central_feed $root_master $entry_x [expr {$entry_y - [dbu 4.0]}] $root_net]
lappend trunk_nets $feed
dict set chains central [list $feed $central_net $x [expr {$y + 2 * $row_height}] 1 $pad_master]

# The trunk and the feeds route at double spacing. The rule is set before
# the chains are tuned, since the estimates follow it. At double width, run
# T10's trunk and feeds broke the deck's rules against even multiples of the
# minimum width and against bends on M4 to M6, and left 87 of the router's
# violations where they changed layer.
create_ndr -name clock_trunk -spacing {*2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Chain of count buffers from the input to the output net, the last one
# of the trim master
proc build_chain {name} {
    lassign [dict get $::chains $name] input output x y count trim
    foreach inst [$::block getInsts] {
        if {[string match clock_pad_${name}_* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne $output} {
                odb::dbNet_destroy $net
            }
        }
    }
    set net $input
    for {set index 0} {$index < $count - 1} {incr index} {
        set net [add_buffer clock_pad_${name}_$index $::pad_master $x $y $net]
    }
    add_buffer clock_pad_${name}_$index $trim $x $y $net $output
}

dict for {name chain} $chains {
    build_chain $name
}

# ------------------------------------------------------------------------
# Station trees
# ------------------------------------------------------------------------

# Dummy loads crash the builder below an own trunk
set station_nets {}
foreach name [dict keys $chains] {
    if {$name ne "central"} {
        lappend station_nets clk_$name
    }
}
# SLVT, as the chains above them
clock_tree_synthesis -root_buf BUFx8_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -dont_use_dummy_load -clk_nets $station_nets
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------
# Delay chain tuning
# ------------------------------------------------------------------------

set groups [clock_groups]

# Arrival minus target of every chain's sinks at SS and FF, on legal
# placement, since the buffers of a new chain stand on one spot until
# legalised. The central section's target is the stations' mean arrival,
# as the clock plan gives it. Trunk buffers in the band between two fences
# stay free.
if {![dict exists $port_latency ff,north] || ![dict exists $port_latency ff,south]} {
    error "the partition's clock report gives no FF port-flop arrival"
}
proc chain_offsets {} {
    adopt_new_cells clock_*
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set offsets [dict create]
    foreach corner {ss ff} {
        set targets [clock_targets $::groups $::port_latency $corner]
        set station_sum 0.0
        dict for {name chain} $::chains {
            if {$name eq "central"} continue
            set mean [lindex [group_arrival [dict get $::groups $name] $corner] 0]
            set station_sum [expr {$station_sum + $mean}]
            dict lappend offsets $name [expr {$mean - [dict get $targets $name]}]
        }
        dict lappend offsets central \
            [expr {[lindex [group_arrival [dict get $::groups central] $corner] 0] - $station_sum / 16}]
    }
    return $offsets
}

# No cell delay tracks the partition's tree, so each chain is tuned for
# the middle of its SS and FF offsets, which halves the larger one
proc chain_middle {offsets name} {
    return [expr {[tcl::mathop::+ {*}[dict get $offsets $name]] / 2.0}]
}

proc chain_cost {offsets name} {
    lassign [dict get $offsets $name] slow fast
    return [expr {max(abs($slow), abs($fast))}]
}

# Whole buffers first, from the delay per buffer that the last change
# showed
set step [dict create]
dict for {name chain} $chains {
    dict set step $name 12.0
}
set offsets [chain_offsets]
for {set round 0} {$round < 4} {incr round} {
    set moved [dict create]
    dict for {name chain} $chains {
        set count [lindex $chain 4]
        set delta [expr {max(int(round(-[chain_middle $offsets $name] / [dict get $step $name])), 1 - $count)}]
        if {$delta != 0} {
            dict set chains $name [lreplace $chain 4 4 [expr {$count + $delta}]]
            build_chain $name
            dict set moved $name $delta
        }
    }
    puts "Chain round $round: [dict size $moved] chains changed"
    if {![dict size $moved]} break
    set previous $offsets
    set offsets  [chain_offsets]
    dict for {name delta} $moved {
        set gained [expr {([chain_middle $offsets $name] - [chain_middle $previous $name]) / $delta}]
        if {$gained > 2.0} {
            dict set step $name $gained
        }
    }
}

# Then one buffer more, the same or one less, with each trim master. All
# chains take the same trial at once, since they do not load each other.
set trials {}
foreach delta {-1 0 1} {
    foreach trim $trim_masters {
        set tried $chains
        dict for {name chain} $chains {
            set count [expr {max([lindex $chain 4] + $delta, 1)}]
            dict set chains $name [lreplace $chain 4 5 $count $trim]
            build_chain $name
        }
        lappend trials [list $chains [chain_offsets]]
        set chains $tried
    }
}
dict for {name chain} $chains {
    set best {}
    set best_cost Inf
    foreach trial $trials {
        lassign $trial tried offsets
        if {[chain_cost $offsets $name] < $best_cost} {
            set best_cost [chain_cost $offsets $name]
            set best_offsets [dict get $offsets $name]
            set best [dict get $tried $name]
        }
    }
    dict set chains $name $best
    build_chain $name
    puts [format "Chain %-9s %2d buffers, last %-20s offset %+6.1f ps at SS, %+6.1f ps at FF" $name \
        [lindex $best 4] [lindex $best 5] {*}$best_offsets]
}

# ------------------------------------------------------------------------
# Legalisation of the trees
# ------------------------------------------------------------------------

adopt_new_cells clock_*
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}


write_clock_report $out/clock_tree.rpt $groups $port_latency placement
write_db $out/tree.odb

# ------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------

# Port budgets count from the mean arrival, which the tree has moved, so
# the constraints are read again. scan_en is freed and timed as in shift,
# so that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc constraints/kolding_feu_func.sdc
free_scan_enable
set_max_fanout 32 [current_design]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 10 -repair_tns 100

# The hold repair stops with an error at its buffer limit. Its buffers
# are counted against the area limit below either way.
set before [lmap inst [$block getInsts] {$inst getName}]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 25} message]} {
    puts "Hold repair stopped: $message"
}

adopt_new_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set old [dict create]
foreach name $before {
    dict set old $name 1
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [cell_area $inst]}]
    if {![dict exists $old [$inst getName]]} {
        set hold_area [expr {$hold_area + [cell_area $inst]}]
        incr hold_count
    }
}
puts [format "Hold buffers: %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_clock_report $out/clock_arrival.rpt $groups $port_latency placement

global_connect
write_db  [stage_db cts]
write_def $out/$design.def
