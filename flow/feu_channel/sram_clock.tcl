# ------------------------------------------------------------------------
# sram_clock.tcl: SRAM clock buffers sized on extracted parasitics
# ------------------------------------------------------------------------

# The tree stage balances each SRAM clock pin on placement estimates,
# which miss each clock net's extracted delay by its own amount: on run P8
# the four pins moved by -9.6 to +7.1 ps between the two, more than the
# clock plan's 10 ps window allows. Each SRAM's buffer is therefore sized
# again here, on the extracted parasitics that this stage reads, by size
# and flavour, for the smallest offset from the flops' mean at SS and FF
# together. The buffer keeps its place, its tap and its output net.

proc sram_pin_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

proc flop_mean {corner} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master getName] eq $::sram_master || [string match ICG* [$master getName]]} continue
        set sum [expr {$sum + [sram_pin_arrival $pin $corner]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set sram_clock_masters {}
foreach name $sram_clock_buffers {
    foreach flavour {SL L R} {
        lappend sram_clock_masters [regsub {_SL$} $name _$flavour]
    }
}

sta::worst_slack_cmd max
set means [dict create ss [flop_mean ss] ff [flop_mean ff]]
set report [open $out/sram_clock.rpt w]
puts $report [format "Flop mean arrival: %.1f ps at SS, %.1f ps at FF (extracted)" [dict get $means ss] [dict get $means ff]]
puts $report [format "%-20s %-22s %-22s %9s %9s %9s %9s" sram before after "SS before" "FF before" "SS after" "FF after"]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin    [get_pins [$inst getName]/clk]
    set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![string match sram_clock_buffer_* [[$buffer getInst] getName]]} {
        error "[$inst getName] is not clocked by an SRAM clock buffer"
    }
    set buffer [$buffer getInst]
    set old_master [[$buffer getMaster] getName]
    set offsets_before [lmap corner {ss ff} {expr {[sram_pin_arrival $pin $corner] - [dict get $means $corner]}}]

    set best       $old_master
    set best_score Inf
    foreach name $sram_clock_masters {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        sta::worst_slack_cmd max
        set score 0.0
        foreach corner {ss ff} {
            set score [expr {max($score, abs([sram_pin_arrival $pin $corner] - [dict get $means $corner]))}]
        }
        if {$score < $best_score} {
            set best_score $score
            set best $name
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    sta::worst_slack_cmd max
    set offsets_after [lmap corner {ss ff} {expr {[sram_pin_arrival $pin $corner] - [dict get $means $corner]}}]
    puts $report [format "%-20s %-22s %-22s %+9.1f %+9.1f %+9.1f %+9.1f" [$inst getName] $old_master $best \
        {*}$offsets_before {*}$offsets_after]
}
close $report
puts [exec cat $out/sram_clock.rpt]
