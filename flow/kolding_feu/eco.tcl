# ------------------------------------------------------------------------
# eco.tcl: flavour swaps, clock balance, hold buffers and slew repeaters
# on the routed top
# ------------------------------------------------------------------------

# The faster swaps are chosen in a session of the slow corner alone, whose
# reading of port paths equals the sign-off command's. With both corners
# loaded the SDC counts the port delays from another register, and port
# paths read 5.6 ps low (record setup_reading). The session then runs the
# stage again on both corners with its swaps, for the hold work.
set choosing [expr {![info exists ::env(ECO_SWAPS)]}]
if {$choosing} {
    set session_corners ss
}
source flow/kolding_feu/corners.tcl
source flow/kolding_feu/fences.tcl
source flow/kolding_feu/arrivals.tcl
source flow/kolding_feu/clock_balance.tcl
# The router at the end of the stage takes the route stage's thread count
# when make passes it
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
} else {
    set_thread_count 4
}

# The parasitics are read before the SDC, whose port delays count from
# extracted arrivals, and again after it, as in the sign-off command
read_db [stage_db route]
foreach corner $session_corners {
    read_spef -corner $corner $build_dir/route/$design.spef
}
set ::clock_tree_built 1
read_sdc constraints/kolding_feu_func.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_propagated_clock [all_clocks]
foreach corner $session_corners {
    read_spef -corner $corner $build_dir/route/$design.spef
}

set block [ord::get_db_block]
set out   $build_dir/eco
file mkdir $out
set stage_start [clock seconds]

# ------------------------------------------------------------------------
# Flavour swaps
# ------------------------------------------------------------------------

# The cells of the three flavours have the same outline and the same pin
# and obstruction shapes on every routing layer; only their implant layers
# differ. A swap therefore leaves placement and wiring as they are.

proc slacks {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s, functional mode: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $setup $tns $hold]
    return [list $setup $hold]
}

lassign [slacks "Extracted, before the ECO"] setup_before hold_before
if {$choosing} {
    sta::redirect_file_begin $out/setup_before.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swaps only, towards the faster flavours, along the worst paths first.
# The resizer's own swap move crashes here (signal 11 in the global
# router's callback, which has no route loaded on a routed database), so
# the swaps are made on the database directly. Each round takes the
# endpoints below the margin, worst first, and swaps every data-path cell
# of their worst paths one flavour faster (R to L, L to SL), with 10 ps
# of margin.
set margin 10.0
set faster {R L L SL}
set db [ord::get_db]
# Swaps an instance one step along the flavour map (a dict from flavour to
# flavour); clock gates, and flops unless allowed, keep their flavour.
proc swap_flavour {inst steps {sequential 0}} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
        return 0
    }
    if {[string match ICG* $master] || ![dict exists $steps $flavour]
        || (!$sequential && [[$inst getMaster] isSequential])} {
        return 0
    }
    set target [$::db findMaster ${base}_ASAP7_75t_[dict get $steps $flavour]]
    if {$target eq "NULL"} {
        return 0
    }
    $inst swapMaster $target
    return 1
}
proc swap_faster {inst} {
    return [swap_flavour $inst $::faster]
}

# A faster flavour also drives a sharper edge. The driver of each pin over
# its slew limit at SS is swapped one flavour faster, in rounds, which
# cures the smaller misses; the rest stand in the reports.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

if {$choosing} {
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                              -slack_max $margin -sort_by_slack] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                incr changed [swap_faster [sta::sta_to_db_inst [$pin instance]]]
            }
        }
        puts "Swap round $round: $changed cells one flavour faster"
        if {!$changed} break
    }

    set violators [slew_violators]
    puts "Pins over the slew limit before the swaps: [llength $violators]"
    for {set round 0} {$round < 3 && [llength $violators]} {incr round} {
        set changed 0
        set drivers [dict create]
        foreach name $violators {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} {
                # The database keeps bus brackets in names escaped
                set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
            }
            if {$iterm eq "NULL"} {
                puts "Slew violator $name is no cell pin; left as it is"
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    dict set drivers [[$other getInst] getName] [$other getInst]
                }
            }
        }
        dict for {name inst} $drivers {
            incr changed [swap_faster $inst]
        }
        set violators [slew_violators]
        puts "Slew round $round: $changed drivers one flavour faster, [llength $violators] pins over the limit"
        if {!$changed} break
    }

    # The swaps go to the session of both corners
    set channel [open $out/faster_swaps.tsv w]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict get $before [$inst getName]] ne $master} {
            puts $channel "[$inst getName]\t$master"
        }
    }
    close $channel
    slacks "Extracted, slow corner alone, after the faster swaps"
    exec env ECO_SWAPS=$out/faster_swaps.tsv openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
    exit
}

set channel [open $::env(ECO_SWAPS)]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name master
    [$block findInst $name] swapMaster [$db findMaster $master]
}
close $channel

# ------------------------------------------------------------------------
# Clock balance on the extracted tree (clock_balance.tcl)
# ------------------------------------------------------------------------

set port_latency [read_port_latency $::env(CHANNEL_ARRIVAL) $placeholder_latency]
set groups [clock_groups]
balance_report $groups $port_latency "Extracted, before the clock balance"
set station_swaps [balance_stations $groups $port_latency]
set central_swaps [balance_central [dict get $groups central]]
balance_report $groups $port_latency "Extracted, after the clock balance"
puts "Clock balance: $station_swaps station pad swaps, $central_swaps central clock buffer swaps"
lassign [slacks "Extracted, after the clock balance"] setup_balanced hold_balanced

# Hold misses left at FF: the first cell of each missing path, launching
# flop included, whose every pin keeps at least the setup reserve is swapped
# one flavour slower (SL to L, L to R), in rounds. A cell swapped faster
# above is left as it is. On run T15 the misses were four scan-shift paths
# of the point FIFO, -2.7 ps at worst, whose hold buffers are already of
# the slowest flavour.
set hold_margin   2.0
set setup_reserve 25.0
set slower {SL L L R}
set made_faster {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend made_faster $name
    }
}
proc setup_reserve_ok {sta_inst} {
    foreach pin [get_pins -of_objects $sta_inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $::setup_reserve} {
            return 0
        }
    }
    return 1
}
proc swap_slower {sta_inst} {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[$inst getName] in $::made_faster || ![setup_reserve_ok $sta_inst]} {
        return 0
    }
    return [swap_flavour $inst $::slower 1]
}
for {set round 0} {$round < 4} {incr round} {
    # The paths are read before any swap: a swapped flop rebuilds its
    # timing arcs, which the path objects still point to.
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $hold_margin -sort_by_slack] {
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            lappend cells [$pin instance]
        }
        lappend paths $cells
    }
    set changed 0
    foreach cells $paths {
        foreach sta_inst $cells {
            if {[swap_slower $sta_inst]} {
                puts "Hold round $round: [get_full_name $sta_inst] one flavour slower"
                incr changed
                break
            }
        }
    }
    puts "Hold round $round: [llength $paths] endpoints below $hold_margin ps, $changed cells one flavour slower"
    if {!$changed} break
}

# Every change must be a swap within one cell's flavours
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        error "the ECO added $name ($master); only flavour swaps are allowed"
    }
    set old [dict get $before $name]
    if {$old ne $master} {
        if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
            error "the ECO resized $name from $old to $master; only flavour swaps are allowed"
        }
        puts "Swapped $name: $old -> $master"
        incr swapped
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    error "the ECO removed cells"
}

lassign [slacks "Extracted, after $swapped swaps"] setup_swapped hold_swapped
# Hold is judged once the hold buffers are in, below
if {$setup_swapped < 0 && $setup_swapped < $setup_before} {
    error [format "the swaps broke setup: %.1f ps against %.1f ps before" $setup_swapped $setup_before]
}

# ------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------

# Endpoints still below the insertion margin at FF get a hold buffer of the
# tree stage's kind in front of their data pin, worst first and at most
# max_buffers of them, provided that the pin keeps the setup reserve. The
# margin and the count can be set from the environment (ECO_HOLD_MARGIN,
# ECO_MAX_BUFFERS); a margin of 0 leaves only real misses.
set hold_cell   BUFx2_ASAP7_75t_R
set hold_insert_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
set max_buffers [expr {[info exists ::env(ECO_MAX_BUFFERS)] ? $::env(ECO_MAX_BUFFERS) : 40}]

# The path ends are read out first: a pin's slack property runs the search
# again, which frees them.
set candidates {}
foreach path_end [find_timing_paths -path_delay min -group_path_count [expr {4 * $max_buffers}] \
                      -endpoint_path_count 1 -slack_max $hold_insert_margin -sort_by_slack] {
    lappend candidates [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
set targets {}
foreach candidate $candidates {
    lassign $candidate pin slack
    if {[$pin is_top_level_port] || [llength $targets] >= $max_buffers} continue
    set setup_slack [get_property $pin slack_max]
    if {[string is double -strict $setup_slack] && $setup_slack < $setup_reserve} {
        puts [format "Hold endpoint %s (%.1f ps) keeps no setup reserve (%.1f ps); left as it is" \
            [get_full_name $pin] $slack $setup_slack]
        continue
    }
    lappend targets [list [get_full_name $pin] $slack]
}
puts "Hold endpoints below $hold_insert_margin ps at FF for a buffer: [llength $targets]"

# ------------------------------------------------------------------------
# Slew repeaters
# ------------------------------------------------------------------------

# A data pin whose driver has no faster flavour left stays over its slew
# limit after the swaps. On T16 these were three single-load nets of 100
# to 120 um between wire repeaters (u_pair_solver/input_data[48] D at
# 336.4 ps, u_south_0/wire3254/A at 335.1 ps, u_ring_node/capture[116] D
# at 320.006 ps, against the library's 320 ps). Every two-pin data net
# with a pin over 95% of that limit at either corner gets a repeater
# halfway between its driver and its load, which halves the wire that
# each drives. The tighter limit is set for the query only.
#
# Repeaters are made only with ECO_SLEW_REPEATERS=1. On run T16E the four
# repeaters routed with no router violation and a clean routing check in
# this session, but the sign-off command's routing check found three
# corner-spacing violations on M3 between their nets and held nets in the
# south band (record top_eco): the router does not hold its new wires to
# every rule against special wiring, and the check here runs on the
# router's own view. The stage leaves the slew misses to the sign-off
# rows by default.
set repeater_cell BUFx12f_ASAP7_75t_SL
set slew_limit    320.0
set near_violators {}
if {[info exists ::env(ECO_SLEW_REPEATERS)] && $::env(ECO_SLEW_REPEATERS)} {
    set_max_transition [expr {0.95 * $slew_limit}] [current_design]
    set near_violators [slew_violators]
    set_max_transition $slew_limit [current_design]
}
set repeaters {}
set repeater_nets {}
foreach name $near_violators {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm eq "NULL"} {
        puts "Slew pin $name is no cell pin; left as it is"
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $repeater_nets} continue
    if {[$net getSigType] eq "CLOCK"} {
        puts "Slew pin $name is on clock net [$net getName]; left to the clock balance"
        continue
    }
    set drivers {}
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers $other
        } else {
            lappend loads $other
        }
    }
    if {[llength [$net getBTerms]] || [llength $drivers] != 1 || [llength $loads] != 1} {
        puts "Slew pin $name: net [$net getName] has [llength $drivers] drivers, [llength $loads] loads and [llength [$net getBTerms]] ports; no repeater"
        continue
    }
    set from [[lindex $drivers 0] getBBox]
    set to   [[lindex $loads 0] getBBox]
    set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]
    set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]
    set load_name "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"
    lappend repeater_nets [$net getName]
    lappend repeaters [list $load_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $name]
}
if {[info exists ::env(ECO_SLEW_REPEATERS)] && $::env(ECO_SLEW_REPEATERS)} {
    puts "Data pins over [expr {0.95 * $slew_limit}] ps: [llength $near_violators]; repeaters to insert: [llength $repeaters]"
} else {
    puts "Slew repeaters not made (ECO_SLEW_REPEATERS is not 1); pins over the slew limit: [llength [slew_violators]]"
}

# ------------------------------------------------------------------------
# Clock leaves split in two
# ------------------------------------------------------------------------

# A central clock leaf whose sinks still see more than the clock balance's
# slew bound at SS after its swap (on T16, clkbuf_2_0__f of
# u_pair_solver/gen_beam[4].gen_entry[1]: 15 sinks over 11 by 23 um,
# wired mostly on M2 and M3, 65.5 ps at SS with SLVT, 65.05 ps at TT
# against sign-off's 60) has a wire-bound slew that no flavour mends. A
# clone of the leaf on the same input net takes the sinks on one side of
# the median along the longer side of their box, so that each buffer
# drives half the span at the same depth of the tree.
set clones {}
# Clones are made only with ECO_CLOCK_CLONES=1: on run T16E each clone
# of the one leaf over the bound left router violations at the leaf's
# double-spaced input net (record top_eco), so the stage leaves it as it
# is by default and the clock slew at TT stays open
set clone_candidates {}
if {[info exists ::env(ECO_CLOCK_CLONES)] && $::env(ECO_CLOCK_CLONES)} {
    set clone_candidates [balance_central_leaves [dict get $groups central]]
}
dict for {name entry} $clone_candidates {
    lassign $entry leaf worst slew
    if {$slew <= $balance_slew_high} continue
    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    lappend clones [list $leaf $sinks $slew]
}
if {[info exists ::env(ECO_CLOCK_CLONES)] && $::env(ECO_CLOCK_CLONES)} {
    puts "Clock leaves over $balance_slew_high ps at SS to split: [llength $clones]"
} else {
    puts "Clock leaf clones not made (ECO_CLOCK_CLONES is not 1)"
}

if {[llength $targets] == 0 && [llength $repeaters] == 0 && [llength $clones] == 0} {
    sta::redirect_file_begin $out/setup_after.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
    write_db [stage_db eco]
    puts [format "ECO stage without new cells: %d s" [expr {[clock seconds] - $stage_start}]]
    exit
}

if {[llength $targets]} {
    sta::redirect_file_begin $out/hold_before.rpt
    report_checks -path_delay min -group_path_count [llength $targets] -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
}

set_global_route_layers
global_route -start_incremental

# The buffer that insert_buffer put in front of a load pin, which comes
# unplaced, marked placed
proc inserted_buffer {pin_name cell} {
    set buffer NULL
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $cell} {
        error "no $cell drives $pin_name after the insertion"
    }
    $buffer setPlacementStatus PLACED
    return $buffer
}

set index 0
set new_cells {}
foreach target $targets {
    lassign $target pin_name slack
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    set buffer [inserted_buffer $pin_name $hold_cell]
    lappend new_cells $buffer
    puts [format "Hold buffer %s in front of %s (%.1f ps)" [$buffer getName] $pin_name $slack]
    incr index
}

set index 0
foreach repeater $repeaters {
    lassign $repeater load_name x y slew_pin
    insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $load_name] -location [list $x $y] \
        -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
    set buffer [inserted_buffer $load_name $repeater_cell]
    lappend new_cells $buffer
    puts [format "Slew repeater %s at %.1f, %.1f um in front of %s (pin over the bound: %s)" \
        [$buffer getName] $x $y $load_name $slew_pin]
    incr index
}

set index 0
set clone_nets {}
foreach clone $clones {
    lassign $clone leaf sinks slew
    set boxes [lmap iterm $sinks {$iterm getBBox}]
    set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
    set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set coords [expr {$axis == 0 ? $xs : $ys}]
    set median [lindex [lsort -integer $coords] [expr {[llength $coords] / 2}]]
    set moved {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks x $xs y $ys coord $coords {
        if {$coord >= $median} {
            lappend moved $iterm
            incr sum_x $x
            incr sum_y $y
        }
    }
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] eco_clock_clone_$index]
    set net [odb::dbNet_create $block eco_clock_clone_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
    }
    # The clone stands at the centre of its sinks. Beside its leaf (run
    # T16E, second attempt) the legaliser put it two rows above, and the
    # leaf's double-spaced input net then met five nets at the two input
    # pins, which the router did not clear even with those nets freed.
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend clone_nets $input $output
    puts [format "Clock clone %s of %s (%.1f ps at SS) takes %d of its %d sinks, %s >= %.3f um" \
        [$buffer getName] [$leaf getName] $slew [llength $moved] [llength $sinks] \
        [expr {$axis == 0 ? "x" : "y"}] [ord::dbu_to_microns $median]]
    incr index
}

# Only the new buffers move in legalisation
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
    }
}
adopt_new_cells
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "New cell %s placed at %.3f, %.3f um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The new buffers and their nets must be the only change
if {[llength [$block getInsts]] != [dict size $before] + [llength $new_cells]} {
    error "the ECO added or removed other cells than its [llength $new_cells] hold buffers and repeaters"
}
set changed_nets [dict create]
foreach net $clone_nets {
    dict set changed_nets [$net getName] $net
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}

# ------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------

# The nets of the new cells are routed in one pass. Freeing the nets that
# the router's report names and routing them again in a second pass was
# tried on run T16E (record top_eco): the incremental global route gives a
# net whose wire alone was destroyed no guides, even with one of its pins
# connected again, and the router then leaves it open. The stage therefore
# fails on any router violation, and on a changed net left without a wire.

# Every other routed net is held as fixed wiring while the router runs, so
# that only the nets of the new buffers are routed. On a routed database the
# router's first three passes otherwise run incrementally over every window
# of 7 gcells (3.99 um), at offsets of 0, -2 and -5 gcells, and take each
# pin that a routed wire meets inside a window or on its edge. A pin whose
# access points all lie on the other side of that edge stops the router
# with DRT-1231 (run T10: u_ring_node/capture[920], whose wire met the SE
# pin's M2 bar at x = 446.880 um, on the edge of window 112, with every
# access point at 446.877 um or less). The first of those passes had also
# covered under a fifth of its windows after 22 minutes at 2 threads.

# The router rejects the guides of a special net (DRT-0218), so the held
# nets lose theirs; the file written here keeps every net's guides. Their
# pins' preferred access points are cleared too, or the router aborts
# (signal 6) when it writes its result. It also deletes the wires of
# special nets then, so each held wire is copied to a wire of its own
# beforehand and attached to its net again afterwards.
write_guides $out/$design.guide

# The router sees a special net's special wiring only, so each held wire is
# given to it as special wiring: segments at their width with their end
# extensions, and vias. The decoder gives no patch rectangles here, so the
# routing check after the router covers them.
proc hold_as_special {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer NULL
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
            if {$rule ne "NULL" && [$rule getWidth] > 0} {
                set width [$rule getWidth]
            }
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            lassign $point x y
            set ext [lindex $point 2]
            if {$ext eq ""} {
                set ext [expr {$width / 2}]
            }
            if {[llength $last]} {
                lassign $last lx ly lext
                set half [expr {$width / 2}]
                if {$ly == $y && $lx != $x} {
                    if {$lx < $x} {
                        set box [list [expr {$lx - $lext}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}]]
                    } else {
                        set box [list [expr {$x - $ext}] [expr {$y - $half}] [expr {$lx + $lext}] [expr {$y + $half}]]
                    }
                    odb::dbSBox_create $swire $layer {*}$box NONE
                } elseif {$lx == $x && $ly != $y} {
                    if {$ly < $y} {
                        set box [list [expr {$x - $half}] [expr {$ly - $lext}] [expr {$x + $half}] [expr {$y + $ext}]]
                    } else {
                        set box [list [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $half}] [expr {$ly + $lext}]]
                    }
                    odb::dbSBox_create $swire $layer {*}$box NONE
                }
            }
            set last [list $x $y $ext]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[llength $last]} {
                odb::dbSBox_create $swire $via [lindex $last 0] [lindex $last 1] NONE
            }
            set upper [$via getTopLayer]
            set layer [expr {$layer eq $upper ? [$via getBottomLayer] : $upper}]
            set width [$layer getWidth]
            if {[llength $last]} {
                lset last 2 [expr {$width / 2}]
            }
        }
    }
    return $swire
}

proc route_changed {changed_nets} {
    dict for {name net} $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $::out/congestion.rpt

    set held {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set copy [odb::dbWire_create $::block]
            $copy append [$net getWire]
            $net setSpecial
            set swire [hold_as_special $net]
            odb::dbWire_destroy [$net getWire]
            $net clearGuides
            foreach iterm [$net getITerms] {
                $iterm clearPrefAccessPoints
            }
            lappend held [list $net $copy $swire]
        }
    }
    puts "Nets routed again: [dict size $changed_nets]; routed nets held as fixed wiring: [llength $held]"

    set route_start [clock seconds]
    detailed_route -output_drc $::out/route_drc.rpt -verbose 1 -droute_end_iter 10
    puts [format "Detailed routing of the ECO: %d s" [expr {[clock seconds] - $route_start}]]
    flush stdout
    foreach pair $held {
        lassign $pair net copy swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $copy attach $net
    }
    return [drt::detailed_route_num_drvs]
}

set violations [route_changed $changed_nets]
dict for {name net} $changed_nets {
    if {[$net getWire] eq "NULL"} {
        error "the ECO's routing left net $name without a wire"
    }
}
puts "Router violations after the ECO: $violations"
flush stdout
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "Antenna violations after the ECO: $antennas"

write_db [stage_db eco]

# ------------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------------

extract_stage $out/$design.spef

lassign [slacks "Extracted, after $swapped swaps and [llength $new_cells] new cells"] setup_after hold_after
sta::redirect_file_begin $out/setup_after.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
sta::redirect_file_end
sta::redirect_file_begin $out/hold_after.rpt
report_checks -path_delay min -group_path_count [expr {max([llength $targets], 20)}] -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
sta::redirect_file_end
foreach target $targets {
    lassign $target pin_name slack
    puts [format "Hold at %s: %.1f ps before, %.1f ps after" $pin_name $slack \
        [get_property [get_pins $pin_name] slack_min]]
}

# The router judged its new wires against the held ones only. The
# neighbourhood of each new net, held wiring included, is checked again:
# the boxes of the new nets, widened by 5 um, are merged where they overlap
# and each merged box is checked on its own, since one box round nets that
# lie far apart would check most of the die.
set reach [ord::microns_to_dbu 5.0]
set boxes {}
dict for {name net} $changed_nets {
    set left Inf; set bottom Inf; set right -Inf; set top -Inf
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set left   [expr {min($left,   [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right  [expr {max($right,  [$box xMax])}]
        set top    [expr {max($top,    [$box yMax])}]
    }
    lappend boxes [list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] [expr {$top + $reach}]]
}
proc boxes_overlap {a b} {
    lassign $a al ab ar at
    lassign $b bl bb br bt
    return [expr {$al <= $br && $bl <= $ar && $ab <= $bt && $bb <= $at}]
}
set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
        set joined 0
        for {set i 0} {$i < [llength $result]} {incr i} {
            set other [lindex $result $i]
            if {[boxes_overlap $box $other]} {
                lassign $box al ab ar at
                lassign $other bl bb br bt
                lset result $i [list [expr {min($al, $bl)}] [expr {min($ab, $bb)}] [expr {max($ar, $br)}] [expr {max($at, $bt)}]]
                set joined 1
                set merged 1
                break
            }
        }
        if {!$joined} {
            lappend result $box
        }
    }
    set boxes $result
}
set check_start [clock seconds]
set check_violations 0
set index 0
foreach box $boxes {
    set file $out/drc_check_$index.rpt
    drt::check_drc -output_file $file -box $box
    if {![file exists $file]} {
        error "the routing check wrote no report for box $index"
    }
    set channel [open $file]
    set found [regexp -all {violation type} [read $channel]]
    close $channel
    puts [format "Routing check, box %d (%.1f %.1f %.1f %.1f um): %d violations" $index \
        {*}[lmap value $box {ord::dbu_to_microns $value}] $found]
    incr check_violations $found
    incr index
}
puts [format "Routing check around the new nets: %d violations in %d boxes (%d s)" $check_violations \
    [llength $boxes] [expr {[clock seconds] - $check_start}]]
set slew_left [slew_violators]
puts "Pins over the slew limit after the ECO: [llength $slew_left] $slew_left"
puts [format "ECO stage: %d s" [expr {[clock seconds] - $stage_start}]]

if {$violations > 0 || $check_violations > 0} {
    error "the ECO's routing left $violations router violations and $check_violations in the check"
}
# The stage fails where it leaves a miss that it did not find
if {$hold_after < 0 && $hold_after < $hold_before} {
    error [format "the ECO left hold at %.1f ps against %.1f ps before it" $hold_after $hold_before]
}
if {$setup_after < $setup_swapped && $setup_after < $margin} {
    error [format "the new cells broke setup: %.1f ps against %.1f ps after the swaps" $setup_after $setup_swapped]
}
