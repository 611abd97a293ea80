# ------------------------------------------------------------------------
# clock_balance.tcl: the tree balanced again on extracted parasitics
# ------------------------------------------------------------------------

# Sourced by the ECO stage in its session of both corners, after the
# setup swaps and before the hold work. The station chains and the central
# tree were tuned on placement estimates, which overstate the trunk's long
# M6 and M7 wires more than the central tree's: on T16 the extracted
# stations ran 14 to 50 ps faster than estimated and the central section
# did not, so that it ended +34.1 ps from the stations' mean at SS and the
# flat clock skew read 125.0 ps at SS against 100 (record top_route).
#
# Two moves mend that by flavour swaps alone, which keep placement and
# wiring (eco.tcl):
#
#  1. Each station chain is tuned again on the extracted arrivals with the
#     tree stage's cost, the larger of its SS and FF offsets from its
#     target (partition pin plus the port-flop latency), by swapping its
#     pad cells one flavour slower (SL to L, L to R), one step a round,
#     while the cost falls. A chain that runs late has no faster flavour
#     left (its pads are SLVT) and stays as it is.
#  2. Each clock buffer of the central section whose sinks arrive after
#     the clock plan's 430 ps at SS (early and late averaged, as the flow
#     measures arrivals), or whose sinks see a slew over 54 ps at SS (90%
#     of the 60 ps limit that sign-off sets at TT), is swapped one flavour
#     faster; where the leaf has no faster flavour, its driver is, up to
#     three levels, clock gates included.

set balance_window_high 430.0
set balance_slew_high   54.0
set balance_rounds      12

# The master one flavour along a map (a list of flavour pairs), or "" at
# its end
proc balance_step {master steps} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour] || ![dict exists $steps $flavour]} {
        return ""
    }
    return ${base}_ASAP7_75t_[dict get $steps $flavour]
}
proc balance_step_slower {master} {
    return [balance_step $master {SL L L R}]
}
proc balance_step_faster {master} {
    return [balance_step $master {R L L SL}]
}

# Swaps an instance to a master by name; returns its old master's name
proc balance_swap {inst master_name} {
    set old [[$inst getMaster] getName]
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for [$inst getName]"
    }
    $inst swapMaster $master
    return $old
}

# Offsets (SS and FF) of every station from its target
proc balance_station_offsets {groups latency} {
    sta::worst_slack_cmd max
    set offsets [dict create]
    foreach corner {ss ff} {
        set targets [clock_targets $groups $latency $corner]
        dict for {name pins} $groups {
            if {![regexp {^(north|south)_\d+$} $name]} continue
            set mean [lindex [group_arrival $pins $corner] 0]
            dict lappend offsets $name [expr {$mean - [dict get $targets $name]}]
        }
    }
    return $offsets
}

proc balance_cost {pair} {
    lassign $pair slow fast
    return [expr {max(abs($slow), abs($fast))}]
}

# Pad cells of a station's chain, in chain order
proc balance_pads {name} {
    set pads {}
    foreach inst [$::block getInsts] {
        if {[regexp "^clock_pad_${name}_(\\d+)$" [$inst getName] -> index]} {
            lappend pads [list $index $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $pads] {lindex $pair 1}]
}

# The next slower step of a chain: the first pad, in chain order, whose
# flavour can still go slower, taken while the earlier pads are at the
# same or a slower flavour, so that the chain slows evenly
proc balance_next_pad {pads} {
    foreach flavour {SL L} {
        foreach pad $pads {
            if {[string match *_ASAP7_75t_$flavour [[$pad getMaster] getName]]} {
                return $pad
            }
        }
    }
    return NULL
}

proc balance_stations {groups latency} {
    set offsets [balance_station_offsets $groups $latency]
    set start $offsets
    set done {}
    set swaps 0
    for {set round 0} {$round < $::balance_rounds} {incr round} {
        set tried [dict create]
        dict for {name pair} $offsets {
            if {$name in $done} continue
            lassign $pair slow fast
            # Only a chain that runs early on the middle of its offsets
            # can gain from a slower pad
            if {($slow + $fast) / 2.0 >= 0} {
                lappend done $name
                continue
            }
            set pad [balance_next_pad [balance_pads $name]]
            if {$pad eq "NULL"} {
                lappend done $name
                continue
            }
            dict set tried $name [list $pad [balance_swap $pad [balance_step_slower [[$pad getMaster] getName]]]]
        }
        if {![dict size $tried]} break
        set next [balance_station_offsets $groups $latency]
        dict for {name trial} $tried {
            lassign $trial pad old
            if {[balance_cost [dict get $next $name]] < [balance_cost [dict get $offsets $name]]} {
                puts [format "Clock balance round %d: %s %s -> %s, offsets %+.1f / %+.1f ps (SS / FF)" \
                    $round [$pad getName] $old [[$pad getMaster] getName] {*}[dict get $next $name]]
                incr swaps
            } else {
                balance_swap $pad $old
                dict set next $name [dict get $offsets $name]
                lappend done $name
            }
        }
        set offsets $next
    }
    # The reverted trials leave the timing of the last trial; the offsets
    # are read again on the chains as they stand
    set offsets [balance_station_offsets $groups $latency]
    dict for {name pair} $offsets {
        puts [format "Station %-8s offsets %+6.1f / %+6.1f ps before, %+6.1f / %+6.1f ps after (SS / FF)" \
            $name {*}[dict get $start $name] {*}$pair]
    }
    return $swaps
}

# Driver instance of an instance's input net, or NULL
proc balance_driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                return [$other getInst]
            }
        }
    }
    return NULL
}

# Leaf drivers of the central section's sinks over the window or the slew
# bound at SS, with their worst arrival and slew
proc balance_central_leaves {pins} {
    sta::worst_slack_cmd max
    set leaves [dict create]
    foreach name $pins {
        set time [arrival $name ss]
        set pin  [get_pins $name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$time <= $::balance_window_high && $slew <= $::balance_slew_high} continue
        set iterm [$::block findITerm $name]
        if {$iterm eq "NULL"} {
            set iterm [$::block findITerm [string map {[ \\[ ] \\]} $name]]
        }
        set leaf NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set leaf [$other getInst]
            }
        }
        if {$leaf eq "NULL"} {
            error "no clock driver for $name"
        }
        set key [$leaf getName]
        if {[dict exists $leaves $key]} {
            lassign [dict get $leaves $key] inst worst worst_slew
            dict set leaves $key [list $leaf [expr {max($worst, $time)}] [expr {max($worst_slew, $slew)}]]
        } else {
            dict set leaves $key [list $leaf $time $slew]
        }
    }
    return $leaves
}

proc balance_central {pins} {
    set swaps 0
    set swapped {}
    for {set round 0} {$round < 4} {incr round} {
        set leaves [balance_central_leaves $pins]
        set changed 0
        dict for {name entry} $leaves {
            lassign $entry leaf worst slew
            set inst $leaf
            for {set level 0} {$level < 3 && $inst ne "NULL"} {incr level} {
                set master [[$inst getMaster] getName]
                set faster [balance_step_faster $master]
                if {$faster ne "" && [$inst getName] ni $swapped
                    && ![[$inst getMaster] isBlock] && [string match {*_ASAP7_75t_*} $master]} {
                    balance_swap $inst $faster
                    lappend swapped [$inst getName]
                    puts [format "Clock balance central round %d: %s %s -> %s (sinks up to %.1f ps, slew %.1f ps at SS)" \
                        $round [$inst getName] $master $faster $worst $slew]
                    incr changed
                    break
                }
                set inst [balance_driver_of $inst]
                if {$inst ne "NULL" && [string match clock_pad_central_* [$inst getName]]} {
                    # The section's own chain is left to its tuning
                    set inst NULL
                }
            }
        }
        incr swaps $changed
        puts "Clock balance central round $round: [dict size $leaves] leaves over the bounds, $changed cells one flavour faster"
        if {!$changed} break
    }
    set leaves [balance_central_leaves $pins]
    puts "Central leaves still over $::balance_window_high ps or $::balance_slew_high ps at SS: [dict size $leaves]"
    dict for {name entry} $leaves {
        lassign $entry leaf worst slew
        puts [format "  %s (%s): %.1f ps, slew %.1f ps" $name [[$leaf getMaster] getName] $worst $slew]
    }
    return $swaps
}

proc balance_report {groups latency label} {
    sta::worst_slack_cmd max
    foreach corner {ss ff} {
        lassign [group_arrival [dict get $groups central] $corner] mean first last
        set station_sum 0.0
        set count 0
        dict for {name pins} $groups {
            if {[regexp {^(north|south)_\d+$} $name]} {
                set station_sum [expr {$station_sum + [lindex [group_arrival $pins $corner] 0]}]
                incr count
            }
        }
        puts [format "%s, %s: central mean %.1f ps (%.1f to %.1f), %+.1f ps from the stations' mean" \
            $label [string toupper $corner] $mean $first $last [expr {$mean - $station_sum / $count}]]
    }
}
