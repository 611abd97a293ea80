# ------------------------------------------------------------------------
# check_utilization.tcl: partition utilization and top channel widths
# ------------------------------------------------------------------------

set check     $env(CHECK)
if {$check ni {channel_utilization channel_width}} {
    error "CHECK must be channel_utilization or channel_width, not $check"
}
set check_dir $env(CHECK_DIR)
set database  $env(DB)
set bad_input [expr {[info exists env(BAD_INPUT)] && $env(BAD_INPUT)}]

file mkdir $check_dir
set report  $check_dir/$check.rpt
set figures $check_dir/$check.fig
file delete -force $report $figures
if {![file readable $database]} {
    error "$database cannot be read"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Figure lines for the runner: key, value, rule, limit and a label
proc figure {key value rule limit label} {
    set channel [open $::figures w]
    puts $channel "$key $value $rule $limit $label"
    close $channel
}

# ------------------------------------------------------------------------
# Utilization of the partition
# ------------------------------------------------------------------------

if {$check eq "channel_utilization"} {
    # The bad input: cells added by hand, about a tenth of the core area
    if {$bad_input} {
        set core   [$block getCoreArea]
        set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
        set count  [expr {int(0.10 * [microns [$core dx]] * [microns [$core dy]] / [area $buffer])}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $buffer added_by_hand_$index
        }
        puts "bad input: $count BUFx4 cells added by hand"
    }

    set areas [dict create cells 0.0 taps 0.0 macros 0.0 spacers 0.0]
    set counts [dict create cells 0 taps 0 macros 0 spacers 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {$type eq "BLOCK"} {
            set kind macros
        } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            set kind taps
        } elseif {$type eq "CORE_SPACER"} {
            set kind spacers
        } elseif {[string match CORE* $type]} {
            set kind cells
        } else {
            error "[$inst getName] has a master of class $type"
        }
        dict set areas $kind [expr {[dict get $areas $kind] + [area $master]}]
        dict incr counts $kind
    }

    set core      [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used      [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    set percent   [format %.2f [expr {100.0 * $used / $core_area}]]

    set lines [list "Utilization of $database" ""]
    lappend lines [format "%-28s %8s %12s" "" cells "area (um2)"]
    lappend lines [format "%-28s %8d %12.1f" "standard cells" [dict get $counts cells] [dict get $areas cells]]
    lappend lines [format "%-28s %8d %12.1f" "taps" [dict get $counts taps] [dict get $areas taps]]
    lappend lines [format "%-28s %8d %12.1f" "macros" [dict get $counts macros] [dict get $areas macros]]
    lappend lines [format "%-28s %8d %12.1f" "fill and decap, not counted" [dict get $counts spacers] [dict get $areas spacers]]
    lappend lines [format "%-28s %8s %12.1f" "core" "" $core_area]
    lappend lines "" "utilization $percent%"
    lappend lines "The 54% target is met at 54.0% or more, counting standard cells, taps and"
    lappend lines "macros over the core area, with fill and decap cells left out."
    puts [join $lines \n]
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel

    figure channel_utilization $percent >= 54 "percent of the core area"
}

# ------------------------------------------------------------------------
# Channel widths at the top
# ------------------------------------------------------------------------

if {$check eq "channel_width"} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "feu_channel"} {
            lappend partitions $inst
        }
    }
    if {[llength $partitions] != 8} {
        error "[llength $partitions] feu_channel instances found, 8 expected"
    }

    # The bad input: one partition moved 5 um east
    if {$bad_input} {
        set moved [$block findInst u_channel_1]
        lassign [$moved getOrigin] x y
        $moved setPlacementStatus PLACED
        $moved setOrigin [expr {$x + 5 * $dbu}] $y
        puts "bad input: [$moved getName] moved 5 um east"
    }

    set central {}
    foreach region [$block getRegions] {
        if {[$region getName] eq "central"} {
            set central [lindex [$region getBoundaries] 0]
        }
    }
    if {$central eq ""} {
        error "no region named central in $database"
    }

    # Outlines along the row, west to east
    set outlines [list [list central [microns [$central xMin]] [microns [$central xMax]]]]
    foreach inst $partitions {
        set box [$inst getBBox]
        lappend outlines [list [$inst getName] [microns [$box xMin]] [microns [$box xMax]]]
    }
    set outlines [lsort -real -index 1 $outlines]
    if {[lindex $outlines 4 0] ne "central"} {
        error "the central section is not the fifth outline from the west"
    }

    set lines [list "Channel widths of $database, west to east (um)" ""]
    lappend lines [format "%-12s %-12s %8s" west east width]
    set widest -Inf
    set narrowest Inf
    for {set index 0} {$index < 8} {incr index} {
        lassign [lindex $outlines $index] west_name west_left west_right
        lassign [lindex $outlines [expr {$index + 1}]] east_name east_left east_right
        set width [expr {$east_left - $west_right}]
        set widest    [expr {max($widest, $width)}]
        set narrowest [expr {min($narrowest, $width)}]
        lappend lines [format "%-12s %-12s %8.3f" $west_name $east_name $width]
    }
    puts [join $lines \n]
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel

    # An overlap is no channel at all
    if {$narrowest <= 0} {
        error "partitions or the central section overlap"
    }
    figure channel_width [format %.3f $widest] <= 12 "um, widest of 8 channels"
}
