# ------------------------------------------------------------------------
# ci_checks.tcl: constraints, macros and supplies after global placement
# ------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/feu_channel/settings.tcl

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_place"}]
read_db $build_dir/$stage/$design.odb
read_corner_libraries SS

set block    [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

if {[catch {read_checked_sdc constraints/feu_channel_$mode.sdc} message]} {
    lappend failures $message
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} {
    lappend failures "check_setup in $mode mode:\n$log"
}

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps row [$row getName]"
            break
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
# Before legalisation no cell sits on a rail, so the grid itself is
# checked at the end of the power stage, and here after legalisation
# only. Each SRAM must have vias down to its own M4 rails.
foreach name {VDD VSS} {
    if {$stage ne "global_place" && [catch {check_power_grid -net $name} message]} {
        lappend failures "$name grid: $message"
    }
    set vias [dict create]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            foreach inst $macros {
                set macro_box [$inst getBBox]
                if {[$box xMin] >= [$macro_box xMin] && [$box xMax] <= [$macro_box xMax] && [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]} {
                    dict incr vias [$inst getName]
                }
            }
        }
    }
    foreach inst $macros {
        if {![dict exists $vias [$inst getName]]} {
            lappend failures "[$inst getName] has no via to its $name rails"
        }
    }
}

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

if {[llength $failures]} {
    puts "CI CHECK FAILED ($mode)"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    exit 1
}
puts "CI CHECK PASSED ($mode)"
