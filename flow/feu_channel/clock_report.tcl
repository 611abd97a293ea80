# ------------------------------------------------------------------------
# clock_report.tcl: partition clock arrivals from extracted parasitics
# ------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/feu_channel/settings.tcl
source flow/feu_channel/port_flops.tcl
set_thread_count $thread_count

# STAGE=detail_route reports the first routed database, on which the top
# is built while the partition's ECO runs; REPORT_DIR takes the reports
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out   [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/$stage"}]
file mkdir $out
read_db $build_dir/$stage/$design.odb
read_repair_corners
read_spef -corner ss $build_dir/$stage/$design.spef
read_spef -corner ff $build_dir/$stage/$design.spef

# Arrivals count from the clk pin: no driving cell, no derates, as the
# top's trunk and flat sign-off measure them
set ::timing_views 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------

proc bterm_names {groups} {
    set names {}
    foreach {group members} $groups {
        lappend names {*}$members
    }
    return $names
}

set north_ports [group_ports $block [bterm_names $north_groups]]
set south_ports [group_ports $block [bterm_names $south_groups]]

set port_depth 12

proc port_flop_pins {bterms} {
    set pins {}
    foreach bterm $bterms {
        if {[$bterm getName] eq "clk"} continue
        foreach flop [port_flops $bterm $::port_depth] {
            lappend pins [get_pins [$flop getName]/CLK]
        }
    }
    return [lsort -unique $pins]
}

set groups [dict create flops {} sram {}]
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master getName] eq $sram_master} {
        dict lappend groups sram $pin
    } elseif {![string match ICG* [$master getName]]} {
        dict lappend groups flops $pin
    }
}
dict set groups north_ports [port_flop_pins $north_ports]
dict set groups south_ports [port_flop_pins $south_ports]

# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

set report [open $out/clock_arrival.rpt w]
puts $report [format "%-7s %-12s %6s %8s %8s %8s" corner group sinks mean_ps min_ps max_ps]
foreach corner {ss ff} {
    dict for {group pins} $groups {
        set times [lmap pin $pins {arrival $pin $corner}]
        if {![llength $times]} {
            error "no sinks in group $group"
        }
        set times [lsort -real $times]
        puts $report [format "%-7s %-12s %6d %8.1f %8.1f %8.1f" [string toupper $corner] $group [llength $times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
    }
}
close $report

set report [open $out/sram_arrival.rpt w]
puts $report [format "%-24s %10s %10s" pin ss_ps ff_ps]
foreach pin [dict get $groups sram] {
    puts $report [format "%-24s %10.1f %10.1f" [get_full_name $pin] [arrival $pin ss] [arrival $pin ff]]
}
close $report
puts [exec cat $out/clock_arrival.rpt $out/sram_arrival.rpt]
