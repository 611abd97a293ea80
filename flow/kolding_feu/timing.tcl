# ------------------------------------------------------------------------
# timing.tcl: slow-corner timing of one stage in one mode
# ------------------------------------------------------------------------

source flow/kolding_feu/setup.tcl

set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)
read_db [stage_db $stage]
read_sdc constraints/kolding_feu_$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block  [ord::get_db_block]
set report $build_dir/$stage/timing_$mode.rpt

# ------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns
check_setup -verbose

# ------------------------------------------------------------------------
# Worst setup paths
# ------------------------------------------------------------------------

# Location of the cell or port behind a path pin, in microns
proc pin_location {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
        set bterm [$::block findBTerm [get_full_name $pin]]
        set box   [$bterm getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set box [[sta::sta_to_db_inst $inst] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    # Cells that drive a path point, less the launching register
    set levels  0
    set buffers 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        if {[regexp {^(BUF|INV)} [get_property [$pin instance] ref_name]]} {
            incr buffers
        } else {
            incr levels
        }
    }
    if {![$start is_top_level_port]} {
        incr levels -1
    }
    lassign [pin_location $start] x1 y1
    lassign [pin_location $end]   x2 y2
    lappend rows [format "%9.1f %7.1f %6d %6d  %-48s %s" [get_property $path_end slack] \
        [expr {abs($x1 - $x2) + abs($y1 - $y2)}] $levels $buffers [get_full_name $start] [get_full_name $end]]
}

set table [list [format "%9s %8s %6s %7s  %-48s %s" slack distance levels buffers startpoint endpoint]]
set table [concat $table [lrange [lsort -real -index 0 $rows] 0 19]]

set channel [open $report w]
puts $channel "Mode $mode, stage $stage, slow corner, ideal clocks, placement parasitics"
puts $channel "Worst slack (ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] setup, [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] hold"
puts $channel "Total negative slack (ps): [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]\n"
puts $channel "Worst setup paths (ps, um), one per endpoint:"
puts $channel [join $table \n]
close $channel
puts [join $table \n]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
