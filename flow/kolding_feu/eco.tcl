# ------------------------------------------------------------------------
# eco.tcl: threshold-voltage swaps on the routed top's setup paths
# ------------------------------------------------------------------------

source flow/kolding_feu/corners.tcl
source flow/kolding_feu/arrivals.tcl
set_thread_count 4

read_db [stage_db route]
read_spef -corner ss $build_dir/route/$design.spef
read_spef -corner ff $build_dir/route/$design.spef
set ::clock_tree_built 1
read_sdc constraints/kolding_feu_func.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   $build_dir/eco
file mkdir $out

# The cells of the three flavours have the same outline and the same pin
# and obstruction shapes on every routing layer; only their implant layers
# differ. A swap therefore leaves placement and wiring as they are, and the
# stage runs no router. An ECO that adds or moves cells needs detailed
# routing again, which stopped with DRT-1231 (a pin without an access point
# on an untouched flop) in every attempt on run T10's database.
proc slacks {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s, functional mode: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $setup $tns $hold]
    return [list $setup $hold]
}

lassign [slacks "Extracted, before the ECO"] setup_before hold_before
sta::redirect_file_begin $out/setup_before.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
sta::redirect_file_end

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swaps only, towards the faster flavours, along the worst paths first.
# The resizer's own swap move crashes here (signal 11 in the global
# router's callback, which has no route loaded on a routed database), so
# the swaps are made on the database directly. Each round takes the
# endpoints below the margin, worst first, and swaps every data-path cell
# of their worst paths one flavour faster (R to L, L to SL). The margin
# covers the difference between this session's slack and sign-off's,
# 5.1 ps on run T13 (-11.6 ps in the final stage, -16.7 ps there).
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

lassign [slacks "Extracted, after $swapped swaps"] setup_after hold_after
if {$hold_after < 0 && $hold_after < $hold_before} {
    error [format "the swaps broke hold: %.1f ps against %.1f ps before" $hold_after $hold_before]
}
if {$setup_after < 0 && $setup_after < $setup_before} {
    error [format "the swaps broke setup: %.1f ps against %.1f ps before" $setup_after $setup_before]
}
sta::redirect_file_begin $out/setup_after.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
sta::redirect_file_end

write_db [stage_db eco]
