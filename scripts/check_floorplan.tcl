# ------------------------------------------------------------------------
# check_floorplan.tcl: channel partition floorplan and scan targets
# ------------------------------------------------------------------------

source flow/feu_channel/settings.tcl
source flow/feu_channel/port_flops.tcl

set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/$design.odb"}]
set legalised  [expr {![info exists ::env(CHECK_GLOBAL)] || !$::env(CHECK_GLOBAL)}]
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures {}
set notes    {}

proc fail {check text} {
    global failures
    lappend failures "$check: $text"
}

proc note {text} {
    global notes
    lappend notes $text
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# The bad input: mirror one west SRAM back, so its pins face the edge
if {[info exists ::env(CHECK_FLIP_SRAM)] && $::env(CHECK_FLIP_SRAM)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set left [$box xMin]
            set bottom [$box yMin]
            $inst setPlacementStatus PLACED
            $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
            $inst setLocation $left $bottom
            note "[$inst getName] mirrored on purpose, to [$inst getOrient]"
            break
        }
    }
}

# ------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------

# The targets of the specification, which the settings must carry
set planned_utilization 0.54
set planned_chains      4
set planned_top_layer   M5
set planned_reach       10.0
set minimum_halo        2.0

if {$target_utilization != $planned_utilization} {
    fail settings "target utilization $target_utilization, planned $planned_utilization"
}
if {$chain_count != $planned_chains} {
    fail settings "$chain_count scan chains, planned $planned_chains"
}
if {$port_flop_reach > $planned_reach} {
    fail settings "port flop reach $port_flop_reach um, planned $planned_reach um at most"
}
if {$sram_halo < $minimum_halo} {
    fail settings "SRAM halo $sram_halo um, under $minimum_halo um"
}

set top_level [[$tech findLayer $planned_top_layer] getRoutingLevel]
foreach {name layer} [list "top routing layer" $top_routing_layer "pin layer" $pin_layer "strap layer" $strap_layer \
                           "signal layers" [lindex [split $signal_layers -] end] "clock layers" [lindex [split $clock_layers -] end]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail settings "$name $layer is above $planned_top_layer"
    }
}

# ------------------------------------------------------------------------
# Routing layers in the database
# ------------------------------------------------------------------------

proc above_top {layer} {
    global top_level
    return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[above_top [$box getTechLayer]]} {
                fail layers "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [above_top [$box getTechLayer]]} {
                fail layers "supply wire of [$net getName] on [[$box getTechLayer] getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [above_top [$shape getTechLayer]]} {
                fail layers "wire of [$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}

# ------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------

# The routed partition must reach the planned utilization and, to stay
# routable, not pass 56%. Cells still grow by growth_low to growth_high
# after placement, so the placed share must reach the planned one shrunk
# by the most growth and stay below 56% shrunk by the least. The routed
# share itself is judged by the own check channel_utilization. Macros
# and taps do not grow.
set routable_utilization 0.56
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set fixed_share [expr {$fixed_area / $core_area}]
set utilization [expr {($cell_area + $fixed_area) / $core_area}]
set lowest      [expr {$fixed_share + ($planned_utilization - $fixed_share) / (1 + $growth_high)}]
set highest     [expr {$fixed_share + ($routable_utilization - $fixed_share) / (1 + $growth_low)}]
note [format "utilization %.1f%%, band %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
if {$utilization < $lowest || $utilization > $highest} {
    fail utilization [format "%.1f%% outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
}

# ------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    fail sram "[llength $srams] SRAMs, expected 4"
}

set halo [expr {round($sram_halo * $dbu)}]
set sides {}
foreach inst $srams {
    set name [$inst getName]
    set box  [$inst getBBox]

    # Flush with the west or the east core edge
    if {[$box xMin] == [$core xMin]} {
        set side west
    } elseif {[$box xMax] == [$core xMax]} {
        set side east
    } else {
        fail sram "$name is flush with neither the west nor the east core edge"
        continue
    }
    dict lappend sides $side $inst

    # Pins face the logic: the signal pins sit on the edge toward the
    # core centre
    set pin_x 0.0
    set pins  0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
    }
    set pin_x [expr {$pin_x / $pins}]
    set inner [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
    if {abs($pin_x - $inner) > $dbu} {
        fail orientation "$name ([$inst getOrient]) on the $side edge has its pins [format %.2f [microns [expr {abs($pin_x - $inner)}]]] um from its inner edge"
    }

    # Keep-out: no row and no cell within the halo
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep_out]} {
            fail halo "row [$row getName] enters the halo of $name"
            break
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= max([$keep_out xMin], [$core xMin]) && [$area xMax] >= min([$keep_out xMax], [$core xMax])
            && [$area yMin] <= [$keep_out yMin] && [$area yMax] >= [$keep_out yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail halo "no hard placement blockage covers the halo of $name"
    }
    if {$legalised} {
        foreach other [$block getInsts] {
            if {![[$other getMaster] isBlock] && [overlaps [$other getBBox] $keep_out]} {
                fail halo "[$other getName] lies in the halo of $name"
                break
            }
        }
    }
}
if {!$legalised} {
    note "cells in the SRAM halos are judged after legalisation only"
}
foreach side {west east} {
    set stack [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}]
    if {[llength $stack] != 2} {
        fail sram "[llength $stack] SRAMs on the $side edge, expected 2"
        continue
    }
    # Stacked: one above the other, apart by at least the gap that the
    # lowest pin needs and no more than the halo
    lassign [lmap inst $stack {$inst getBBox}] first second
    set gap [expr {double(max([$second yMin] - [$first yMax], [$first yMin] - [$second yMax])) / $dbu}]
    if {[$first xMin] != [$second xMin] || $gap < $sram_gap || $gap > $sram_halo} {
        fail sram [format "the %s SRAMs are not stacked %.2f to %.2f um apart (gap %.3f um)" $side $sram_gap $sram_halo $gap]
    }
}

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

proc pin_box {bterm} {
    return [[lindex [$bterm getBPins] 0] getBBox]
}

set grouped {}
foreach {edge groups} [list north $north_groups south $south_groups] {
    set spans {}
    dict for {group names} $groups {
        set bterms [group_ports $block $names]
        if {![llength $bterms]} {
            fail pins "group $group has no ports"
            continue
        }
        set low  [$die xMax]
        set high [$die xMin]
        foreach bterm $bterms {
            lappend grouped [$bterm getName]
            set bpins [$bterm getBPins]
            if {![llength $bpins]} {
                fail pins "[$bterm getName] has no pin"
                continue
            }
            set box   [pin_box $bterm]
            set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
            set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
            if {!$on_edge} {
                fail pins "[$bterm getName] ($group) is not on the $edge edge"
            }
            if {[$layer getName] ne $pin_layer} {
                fail pins "[$bterm getName] is on [$layer getName], not $pin_layer"
            }
            set low  [expr {min($low, [$box xMin])}]
            set high [expr {max($high, [$box xMax])}]
        }
        foreach {other other_low other_high} $spans {
            if {$low < $other_high && $other_low < $high} {
                fail pins "groups $group and $other interleave on the $edge edge"
            }
        }
        lappend spans $group $low $high
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $grouped [$bterm getName]] < 0} {
        fail pins "[$bterm getName] is in no interface group"
    }
}

set clock_box [pin_box [$block findBTerm clk]]
set clock_offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]]
if {$clock_offset > $pin_pitch} {
    fail pins [format "clk is %.2f um from the middle of the north edge" $clock_offset]
}

# Port flops next to their pins. An input that drives nothing, such as
# an ignored field of the seed word, has none.
set farthest 0.0
set unused   {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name]} {
        continue
    }
    set flops [port_flops $bterm]
    if {![llength $flops]} {
        if {[llength [[$bterm getNet] getITerms]]} {
            fail ports "$name has no port flop"
        } else {
            lappend unused $name
        }
        continue
    }
    set pin [pin_box $bterm]
    foreach flop $flops {
        set box  [$flop getBBox]
        set span [microns [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2 + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]]
        set farthest [expr {max($farthest, $span)}]
        if {$span > $planned_reach} {
            fail ports [format "%s is %.1f um from its port flop %s" $name $span [$flop getName]]
        }
    }
}
note [format "farthest port flop %.1f um" $farthest]
if {[llength $unused]} {
    note "inputs that drive nothing: [join $unused { }]"
}

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

# Whether a pin's net is scan_en itself or a buffer tree of it
proc from_scan_enable {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return 0
        }
        incr inversions [string match INV* [[[$driver getInst] getMaster] getName]]
        set net [[signal_iterm [$driver getInst] input] getNet]
    }
    return 0
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set registers $inst 0
        if {![string match SDFH* [$master getName]]} {
            fail scan "[$inst getName] ([$master getName]) is no scan flop"
        } elseif {![from_scan_enable [$inst findITerm SE]]} {
            fail scan "[$inst getName] has no scan_en on SE"
        }
    } elseif {[string match ICG* [$master getName]] && ![from_scan_enable [$inst findITerm SE]]} {
        fail scan "clock gate [$inst getName] has no scan_en on SE"
    }
}

# The next SI on a chain net, through any buffers or inverters that
# repair put in, with the inversions counted
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list $iterm 0]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            set found [next_scan_input [[signal_iterm $inst output] getNet]]
            if {[llength $found]} {
                set inversion [string match INV* [[$inst getMaster] getName]]
                return [list [lindex $found 0] [expr {[lindex $found 1] + $inversion}]]
            }
        }
    }
    return {}
}

proc reaches_port {net port depth} {
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst] && [reaches_port [[signal_iterm $inst output] getNet] $port [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

set lengths {}
for {set k 0} {$k < $planned_chains} {incr k} {
    set input  [$block findBTerm scan_in\[$k\]]
    set output [$block findBTerm scan_out\[$k\]]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail scan "chain $k has no scan_in or scan_out port"
        continue
    }
    set net    [$input getNet]
    set length 0
    set inversions 0
    while {1} {
        set found [next_scan_input $net]
        if {![llength $found]} {
            break
        }
        set flop [[lindex $found 0] getInst]
        if {![dict exists $registers $flop] || [dict get $registers $flop]} {
            fail scan "chain $k meets [$flop getName] a second time or off the register list"
            break
        }
        dict set registers $flop 1
        incr length
        incr inversions [expr {[lindex $found 1] + 1}]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$net eq "NULL" || ![reaches_port $net $output 3]} {
        fail scan "chain $k does not end on scan_out\[$k\]"
    }
    lappend lengths $length
    note "chain $k: $length flops, [expr {$inversions % 2 ? "inverting" : "true"}]"
}
dict for {flop seen} $registers {
    if {!$seen} {
        fail scan "[$flop getName] is on no chain"
    }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail scan "chain lengths $lengths are not balanced"
}

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

puts "Floorplan check of $database"
foreach line $notes {
    puts "  $line"
}
if {[llength $failures]} {
    foreach line [lrange $failures 0 59] {
        puts "FAIL $line"
    }
    if {[llength $failures] > 60} {
        puts "FAIL ... [expr {[llength $failures] - 60}] more"
    }
    puts "FLOORPLAN CHECK FAILED"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
