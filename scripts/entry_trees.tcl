# ------------------------------------------------------------------------
# entry_trees.tcl: where the central section's gated entry trees stand
# ------------------------------------------------------------------------
#
# Reads one top database (DB) and prints, for the pair solver and the point
# FIFO: the span of their entry clock gates, the span of each entry's
# register box and of the boxes' middles, and the densest 6 x 6 um windows
# of clock-tree cells (gates, clkbuf_* and clkload* cells) in the central
# section (x = 405 to 455 um), on a 1 um step. A measurement for the run
# records, not a check.
#
#   DB=build/kolding_feu/route/global_route.odb openroad -exit entry_trees.tcl

read_db $::env(DB)
set block [ord::get_db_block]

# The registers under a gate, through its tree's buffers
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$pin getNet]]
                }
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc span {values} {
    set values [lsort -real $values]
    return [format "%.1f to %.1f" [lindex $values 0] [lindex $values end]]
}

foreach unit {u_pair_solver u_point_fifo} {
    set gate_x {}
    set gate_y {}
    set widths {}
    set heights {}
    set middle_x {}
    set middle_y {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $unit/* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend gate_x [expr {$x / 1000.0}]
        lappend gate_y [expr {$y / 1000.0}]
        set x0 Inf
        set y0 Inf
        set x1 -Inf
        set y1 -Inf
        foreach sink [tree_sinks [[$inst findITerm GCLK] getNet]] {
            lassign [$sink getLocation] x y
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
        }
        lappend widths [expr {($x1 - $x0) / 1000.0}]
        lappend heights [expr {($y1 - $y0) / 1000.0}]
        lappend middle_x [expr {($x0 + $x1) / 2000.0}]
        lappend middle_y [expr {($y0 + $y1) / 2000.0}]
    }
    if {[llength $gate_x] == 0} {
        error "no entry clock gates of $unit in $::env(DB)"
    }
    puts "$unit: [llength $gate_x] gates at x = [span $gate_x], y = [span $gate_y] um"
    puts "$unit: register boxes [span $widths] by [span $heights] um, middles at x = [span $middle_x], y = [span $middle_y] um"
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {!([string match ICG* [$master getName]] || [string match clkbuf_* $name] || [string match clkload* $name])} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {$x < 405 || $x > 455} continue
    lappend cells [list $x $y [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1e6}]]
}
set windows {}
for {set wx 405} {$wx <= 449} {incr wx} {
    for {set wy 0} {$wy <= 211} {incr wy} {
        set area 0.0
        foreach cell $cells {
            lassign $cell x y a
            if {$x >= $wx && $x < $wx + 6 && $y >= $wy && $y < $wy + 6} {
                set area [expr {$area + $a}]
            }
        }
        if {$area > 0} {
            lappend windows [list $area $wx $wy]
        }
    }
}
puts "Clock-tree cells in the central section: [llength $cells]; densest 6 x 6 um windows, apart:"
set shown {}
foreach window [lsort -real -decreasing -index 0 $windows] {
    lassign $window area wx wy
    set apart 1
    foreach other $shown {
        if {abs([lindex $other 1] - $wx) < 6 && abs([lindex $other 2] - $wy) < 6} {
            set apart 0
        }
    }
    if {!$apart} continue
    lappend shown $window
    puts [format "  %5.1f um2 at x = %d, y = %d um" $area $wx $wy]
    if {[llength $shown] == 5} break
}
