# ------------------------------------------------------------------------
# root_room.tcl: room around the roots of the central section's gated trees
# ------------------------------------------------------------------------

# Each entry of the pair solver and of the point FIFO has a gated tree over
# registers whose boxes nearly coincide, so the trees of one unit put their
# first-level buffers in the same few places: on T16's global route, the 48
# pair solver trees each have four, in four zones of about 12 x 6 um, and
# the 31 point FIFO trees eight each (central_tree.tcl now sets them out
# again after the tree builder). Every such
# buffer ends a root net with the tree's double-spacing rule. Where a zone
# lies across the M5 strap pair at x = 434.2-434.5 um, the straps' via
# stacks leave those nets too few M2 to M4 tracks: T15H's last router
# violations and three of T16's ten after its sixth iteration lay there,
# and the other seven at a point FIFO root buffer's output in the densest
# zone. Before the detailed route, every cell on such a root net (the gate,
# the root buffer and the first-level buffers) is moved clear of the M5
# strap columns by at least root_strap_clearance, padded by root_padding
# sites on each side, and legalised; the design is then routed globally
# again. The moves are a few micrometres at most, against branches of 10
# to 20 um.

set root_strap_clearance 1.0
set root_padding         1

# The x extents (dbu) of the M5 supply strap columns that run over at
# least half the core's height, with the straps of one pair merged
proc strap_columns {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set spans {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
                if {[$wire yMax] - [$wire yMin] < [$core dy] / 2} continue
                lappend spans [list [$wire xMin] [$wire xMax]]
            }
        }
    }
    set columns {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $columns] > 0 && $x0 - [lindex $columns end 1] < [ord::microns_to_dbu 0.5]} {
            lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
        } else {
            lappend columns [list $x0 $x1]
        }
    }
    return $columns
}

# Cells on the double-spaced root nets of the central units' gated trees
proc root_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set name [string map {\\ ""} [$net getName]]
        if {![regexp {^(clknet_0_)?u_(pair_solver|point_fifo|ring_node)/} $name]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

# The root cells that overlap a strap column widened by the given margin
# on each side (dbu)
proc cells_in_columns {cells columns margin} {
    set inside {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        foreach column $columns {
            lassign $column x0 x1
            if {$x + $width > $x0 - $margin && $x < $x1 + $margin} {
                lappend inside [list $inst $x0 $x1]
                break
            }
        }
    }
    return $inside
}

# The x extent (dbu) of the fence that holds a cell, or of the core
proc fence_span {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        return [list [$box xMin] [$box xMax]]
    }
    set core [[ord::get_db_block] getCoreArea]
    return [list [$core xMin] [$core xMax]]
}

proc make_root_room {} {
    set clearance [ord::microns_to_dbu $::root_strap_clearance]
    set columns   [strap_columns]
    set cells     [root_cells]
    set_placement_padding -instances [lmap inst $cells {sta::find_instance [$inst getName]}] \
        -left $::root_padding -right $::root_padding
    # The legaliser puts some moved cells back into a column where the
    # rows beside it are full; those are moved out further and legalised
    # again
    set moved 0
    for {set round 1} {$round <= 5} {incr round} {
        set inside [cells_in_columns $cells $columns $clearance]
        foreach entry $inside {
            lassign $entry inst x0 x1
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set left  [expr {$x0 - $round * $clearance - $width}]
            set right [expr {$x1 + $round * $clearance}]
            set side  [expr {$x - $left < $right - $x ? $left : $right}]
            # A side beyond the cell's fence would only be legalised back
            # into the column: run X1's one stuck cell, a leaf buffer at the
            # central fence's east edge, went out east five times
            lassign [fence_span $inst] fence_left fence_right
            if {$side == $right && $right + $width > $fence_right} {
                set side $left
            } elseif {$side == $left && $left < $fence_left} {
                set side $right
            }
            $inst setLocation $side $y
        }
        incr moved [llength $inside]
        detailed_placement
        set left_inside [llength [cells_in_columns $cells $columns [expr {$clearance / 2}]]]
        puts [format "Root cells, round %d: %d of %d moved out of %d strap columns, %d left within %.2f um" \
            $round [llength $inside] [llength $cells] [llength $columns] $left_inside \
            [ord::dbu_to_microns [expr {$clearance / 2}]]]
        if {$left_inside == 0} break
    }
    if {$left_inside > 0} {
        error "$left_inside root cells stand within half the clearance of an M5 strap column after legalisation"
    }
    check_placement -verbose
}
