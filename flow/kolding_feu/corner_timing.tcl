# ------------------------------------------------------------------------
# corner_timing.tcl: setup and hold of one stage and mode
# ------------------------------------------------------------------------

set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)

# ------------------------------------------------------------------------
# One session a corner
# ------------------------------------------------------------------------

# The SDC's at_mean_arrival gives each port delay one reference register
# for every corner of the session. With SS and FF loaded together it takes
# the register nearest both means, whose late SS arrival differs from that
# of the register nearest the SS mean alone, the one that the sign-off
# command uses (+5.7 ps on run T15H). This session therefore runs itself
# once for each corner, as the command does, and joins the two tables.
if {![info exists ::env(TIMING_CORNER)]} {
    set stage_dir $::env(TOP_BUILD)/$stage
    set summary {}
    set bodies  {}
    foreach corner {ss ff} {
        set part $stage_dir/timing_${mode}_$corner.rpt
        file delete $part
        exec env TIMING_CORNER=$corner openroad -exit -no_init -no_splash \
            [info script] >@ stdout 2>@ stderr
        set channel [open $part]
        set lines [split [read $channel] \n]
        close $channel
        set header [lindex $lines 0]
        set end [lsearch -exact $lines ""]
        lappend summary {*}[lrange $lines 2 $end-1]
        lappend bodies [join [lrange $lines $end+1 end] \n]
    }
    set report $stage_dir/timing_$mode.rpt
    set channel [open $report w]
    puts $channel [regsub {, corner \S+$} $header {, one session a corner}]
    puts $channel [format "%-6s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
    puts $channel [join [lsearch -all -inline -regexp $summary {^(SS|FF) }] \n]
    puts $channel [join [lsearch -all -inline -regexp $summary {^Port delays }] \n]
    close $channel
    puts [exec cat $report]
    set channel [open $report a]
    puts $channel ""
    puts $channel [join $bodies \n]
    close $channel
    exit
}

# ------------------------------------------------------------------------
# Design, parasitics and constraints of one corner
# ------------------------------------------------------------------------

set session_corners [list $::env(TIMING_CORNER)]
source flow/kolding_feu/corners.tcl
set_thread_count 4
set corner $::env(TIMING_CORNER)

read_db [stage_db $stage]

# Extracted parasitics once routed, placement estimates before
set spef $build_dir/$stage/$design.spef
if {[file exists $spef]} {
    set parasitics "extracted parasitics"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M6
    set parasitics "placement estimates"
}
proc load_parasitics {} {
    if {[file exists $::spef]} {
        read_spef -corner $::corner $::spef
    } else {
        estimate_parasitics -placement
    }
}

# The port delays count from clock arrivals that the SDC measures, so the
# parasitics come first. They are loaded again after the SDC, as in the
# sign-off command, because the timer keeps each net's reduced model from
# the first arrival on and a later set_load does not reach it.
load_parasitics
set ::clock_tree_built 1
read_sdc constraints/kolding_feu_$mode.sdc
set_propagated_clock [all_clocks]
load_parasitics

# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

set report $build_dir/$stage/timing_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "Mode $mode, stage $stage, propagated clocks, $parasitics, 5% OCV, corner [string toupper $corner]"
puts $channel [format "%-6s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
foreach {check side} {setup -max hold -min} {
    puts $channel [format "%-6s %-6s %10.1f %12.1f" [string toupper $corner] $check \
        [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts $channel "Port delays at [string toupper $corner] of $clock count from $pin"
}
puts $channel ""
close $channel
puts [exec cat $report]

report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
