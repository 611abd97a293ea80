# ------------------------------------------------------------------------
# cts.tcl: channel partition clock tree and timing repair
# ------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/feu_channel/settings.tcl
set_thread_count $thread_count

read_db $build_dir/place/$design.odb
read_repair_corners
read_checked_sdc $func_sdc
set_wire_parasitics
set_clock_wire_parasitics $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $build_dir/cts
file mkdir $out

# ------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the net here and
# hung on the register tree afterwards, each on a leaf buffer of its own.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}

clock_tree_synthesis \
    -root_buf              $clock_root_buffer \
    -buf_list              $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size  $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets

# The tree builder leaves its own wire model behind
set_propagated_clock [all_clocks]
set_wire_parasitics
set_clock_wire_parasitics $clock_wire_layer
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------
# SRAM leaf buffers
# ------------------------------------------------------------------------

# Mean of the early and late arrival of a rising clock at a pin, in ps
proc pin_arrival {pin {corner ss}} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

proc flop_mean_arrival {{corner ss}} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] eq $::sram_master} continue
        set sum [expr {$sum + [pin_arrival $pin $corner]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc is_clock_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Nets of the ungated tree that feed leaf buffers. The walk follows
# buffers only, so no SRAM is hung behind the engine's clock gate.
proc leaf_feeds {root} {
    set feeds {}
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set feeds_leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} continue
            set next [output_net $inst]
            if {$next eq "NULL"} continue
            lappend queue $next
            foreach load [$next getITerms] {
                if {[$load isInputSignal] && [is_flop [$load getInst]]} {
                    set feeds_leaf 1
                }
            }
        }
        if {$feeds_leaf} {
            lappend feeds $net
        }
    }
    return $feeds
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------------

# The register tree's branch points follow the mass of the registers,
# which lies in the south two thirds. The north port registers are held
# within reach of their pins at the north edge, and their leaves hung on
# level-2 nets that ran the whole height: extracted, they were clocked 45
# to 53 ps after the flops' mean, and one register left directly on such a
# net saw a 94 ps clock slew at TT (run P5). Each leaf whose registers lie
# further than clock_leaf_tolerance from the flops' mean is therefore fed
# again: from its own feed net or one or two levels up, directly with a
# larger size or through a branch buffer halfway along, and the choice
# whose arrival lies nearest the mean is kept. Branch nets made for one
# leaf are candidates for the next, so neighbouring leaves share them.

proc clock_sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc feeds_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

proc leaf_mean {net {corner ss}} {
    set pins [clock_sink_pins $net]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Nets of the clock network below the clk port, each with the gate (or
# the port) that it hangs behind. Registers are moved only between leaves
# of one domain, so that no register changes its clock gate.
proc clock_domains {block} {
    set domains [dict create]
    set root [[$block findBTerm clk] getNet]
    set queue [list [list $root clk]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net domain
        set queue [lrange $queue 1 end]
        if {[dict exists $domains $net]} continue
        dict set domains $net $domain
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[is_clock_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend queue [list $next $domain] }
            } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend queue [list $next [$inst getName]] }
            }
        }
    }
    return $domains
}

# Arrivals after a change of the named nets. Estimating those nets alone
# gives the same parasitics as a whole estimate_parasitics -placement, in
# half a second against ten.
proc update_arrivals {nets} {
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL"} {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
    }
    sta::worst_slack_cmd max
}

# Registers left directly on a net that also feeds buffers go to the
# nearest leaf net of the same tree
proc rehang_stray_sinks {block} {
    set domains [clock_domains $block]
    set leaves {}
    dict for {net domain} $domains {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![is_clock_buffer $driver]} continue
        if {[llength [clock_sink_pins $net]] && ![feeds_buffers $net]} {
            lappend leaves [list $driver $domain]
        }
    }
    set moved 0
    dict for {net domain} $domains {
        if {![feeds_buffers $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_flop [$iterm getInst]]} continue
            lassign [[$iterm getInst] getLocation] fx fy
            set best NULL
            set best_distance Inf
            foreach entry $leaves {
                lassign $entry leaf leaf_domain
                if {$leaf_domain ne $domain} continue
                lassign [$leaf getLocation] lx ly
                set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $leaf
                }
            }
            $iterm disconnect
            $iterm connect [output_net $best]
            puts [format "Register %s moved from tree net %s to leaf net %s" \
                [[$iterm getInst] getName] [$net getName] [[output_net $best] getName]]
            incr moved
        }
    }
    return $moved
}

proc balance_leaves {block mean} {
    global clock_leaf_tolerance clock_leaf_sizes clock_branch_sizes clock_leaf_levels clock_branch_reach
    set leaves {}
    dict for {net domain} [clock_domains $block] {
        set inst [driver_inst $net]
        if {$inst eq "NULL" || ![is_clock_buffer $inst] || [feeds_buffers $net]} continue
        if {![llength [clock_sink_pins $net]]} continue
        set offset [expr {[leaf_mean $net] - $mean}]
        if {abs($offset) > $clock_leaf_tolerance} {
            lappend leaves [list $offset $inst]
        }
    }
    set report {}
    set branches {}
    set index 0
    foreach entry [lsort -real -decreasing -index 0 [lmap e $leaves {list [expr {abs([lindex $e 0])}] [lindex $e 1]}]] {
        set leaf  [lindex $entry 1]
        set net   [output_net $leaf]
        set feed  [input_net $leaf]
        set size0 [[$leaf getMaster] getName]
        set offset0 [expr {[leaf_mean $net] - $mean}]
        if {abs($offset0) <= $clock_leaf_tolerance} continue

        set taps [list $feed]
        set tap $feed
        for {set level 0} {$level < $clock_leaf_levels} {incr level} {
            set driver [driver_inst $tap]
            if {$driver eq "NULL" || ![is_clock_buffer $driver]} break
            set tap [input_net $driver]
            if {$tap eq "NULL"} break
            lappend taps $tap
        }
        lassign [$leaf getLocation] lx ly
        foreach branch $branches {
            lassign [[driver_inst $branch] getLocation] bx by
            if {abs($bx - $lx) + abs($by - $ly) < $clock_branch_reach * $::dbu} {
                lappend taps $branch
            }
        }

        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_branch_sizes 0]] clock_branch_buffer_$index]
        set branch [odb::dbNet_create $block clock_branch_$index]
        $branch setSigType CLOCK
        [$buffer findITerm Y] connect $branch
        $buffer setPlacementStatus PLACED
        set touched [list {*}$taps $branch]

        set best [list direct $feed $size0]
        set best_offset $offset0
        foreach tap $taps {
            # Directly on the tap
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $tap
            foreach size [lsort -unique [list $size0 {*}$clock_leaf_sizes]] {
                $leaf swapMaster [[ord::get_db] findMaster $size]
                update_arrivals $touched
                set offset [expr {[leaf_mean $net] - $mean}]
                if {abs($offset) < abs($best_offset)} {
                    set best_offset $offset
                    set best [list direct $tap $size]
                }
            }
            $leaf swapMaster [[ord::get_db] findMaster $size0]
            # Through a branch buffer halfway from the tap's driver
            if {[lsearch -exact $branches $tap] >= 0} continue
            set driver [driver_inst $tap]
            lassign [$driver getLocation] dx dy
            $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
            [$buffer findITerm A] connect $tap
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $branch
            foreach size $clock_branch_sizes {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                update_arrivals $touched
                set offset [expr {[leaf_mean $net] - $mean}]
                if {abs($offset) < abs($best_offset)} {
                    set best_offset $offset
                    set best [list branch $tap $size [$buffer getLocation]]
                }
            }
            [$buffer findITerm A] disconnect
        }

        lassign $best kind tap size location
        [$leaf findITerm A] disconnect
        if {$kind eq "branch"} {
            [$leaf findITerm A] connect $branch
            [$buffer findITerm A] connect $tap
            $buffer swapMaster [[ord::get_db] findMaster $size]
            $buffer setLocation {*}$location
            lappend branches $branch
            incr index
        } else {
            [$leaf findITerm A] connect $tap
            $leaf swapMaster [[ord::get_db] findMaster $size]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $branch
            set touched $taps
        }
        update_arrivals $touched
        puts [format "Leaf %s: %.1f ps from the mean, now %.1f ps (%s on %s)" [$leaf getName] $offset0 $best_offset $kind [$tap getName]]
        lappend report [format "%-26s %8.1f %8.1f  %-7s %-26s %s" [$leaf getName] $offset0 $best_offset \
            $kind [$tap getName] [regsub {_ASAP7_75t_\w+} $size ""]]
    }
    return $report
}

sta::worst_slack_cmd max
set mean [flop_mean_arrival]
puts [format "Flop mean arrival at SS before leaf balancing: %.1f ps" $mean]
puts "Registers moved off tree nets: [rehang_stray_sinks $block]"
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [flop_mean_arrival]
set balance [balance_leaves $block $mean]
set report [open $out/leaf_balance.rpt w]
puts $report [format "Flop mean arrival at SS: %.1f ps; leaves beyond %.1f ps fed again" $mean $clock_leaf_tolerance]
puts $report [format "%-26s %8s %8s  %-7s %-26s %s" leaf "before" "after" kind "tap net" size]
puts $report [join $balance \n]
close $report
puts [exec cat $out/leaf_balance.rpt]
detailed_placement
estimate_parasitics -placement

sta::worst_slack_cmd max
set mean [flop_mean_arrival]
puts [format "Flop mean arrival at SS: %.1f ps" $mean]

# Each SRAM pin gets a buffer beside it. The buffer is tapped on one of
# the two feed nets nearest the pin, or on the net one level up, with the
# size whose arrival lies nearest the flops' mean: the 25 fF pin loads it
# more than a flop cluster loads a leaf.
proc nearest_feeds {feeds x y count} {
    set ranked {}
    foreach net $feeds {
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
    }
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc parent_net {net} {
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

set report [open $out/sram_clock.rpt w]
puts $report [format "%-20s %-10s %-30s %12s %12s" sram buffer "tap net" "arrival (ps)" "offset (ps)"]
set index 0
foreach entry $srams {
    lassign $entry sram root
    set pin [$sram findITerm clk]
    lassign [iterm_center $pin] px py

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]] sram_clock_buffer_$index]
    set net    [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set x [expr {$px + ([$sram getOrient] eq "MY" ? 1 : -1) * round($sram_buffer_offset * $dbu)}]
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED

    set taps [nearest_feeds [leaf_feeds $root] $px $py 2]
    lappend taps {*}[lmap tap $taps {parent_net $tap}]
    set best {}
    set best_offset Inf
    foreach tap [lsort -unique $taps] {
        [$buffer findITerm A] connect $tap
        foreach name $sram_clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            update_arrivals [list $net {*}$taps]
            set offset [expr {[pin_arrival [get_pins [$sram getName]/clk]] - $mean}]
            if {abs($offset) < abs($best_offset)} {
                set best_offset $offset
                set best [list $tap $name]
            }
        }
    }
    lassign $best tap name
    [$buffer findITerm A] connect $tap
    $buffer swapMaster [[ord::get_db] findMaster $name]
    update_arrivals [list $net {*}$taps]
    puts $report [format "%-20s %-10s %-30s %12.1f %12.1f" [$sram getName] [regsub {_ASAP7_75t_\w+} $name ""] \
        [$tap getName] [expr {$mean + $best_offset}] $best_offset]
    incr index
}
puts $report [format "%-20s %-10s %-30s %12.1f" "flop mean" "" "" $mean]
close $report
puts [exec cat $out/sram_clock.rpt]

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -include_internal_latency > $out/latency.rpt

# ------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------

# Port budgets count from the mean arrival, which moves once the tree is
# built, so the constraints are read again. Scan enable is freed so that
# the shift paths (Q to SI) get hold repair too.
set ::clock_tree_built 1
read_checked_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min $scan_enable_min_delay [get_ports scan_en]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

global_connect
write_db      $out/$design.odb
write_verilog $out/$design.v
