# ------------------------------------------------------------------------
# vt_mix.tcl: threshold-voltage mix of a placed database
# ------------------------------------------------------------------------

# openroad -exit -no_init scripts/vt_mix.tcl, with DB=FILE and optional
# SLVT_LIMIT=PERCENT (default 35)

read_db $::env(DB)
set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}

# Count standard cells by flavour
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[string match *_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_L $name]} {
        dict incr counts LVT
    } elseif {[string match *_R $name]} {
        dict incr counts RVT
    } else {
        dict incr counts other
    }
}

set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
if {$total == 0} {
    puts "FAIL vt_mix: no standard cells in $::env(DB)"
    exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "cells %d  SLVT %d  LVT %d  RVT %d  other %d" $total [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] [dict get $counts other]]
if {[dict get $counts other] > 0} {
    puts "FAIL vt_mix: [dict get $counts other] cells of no known flavour"
    exit 1
}
if {$share > $limit} {
    puts [format "FAIL vt_mix: SLVT %.1f%% of cells, limit %.1f%%" $share $limit]
    exit 1
}
puts [format "PASS vt_mix: SLVT %.1f%% of cells, limit %.1f%%" $share $limit]
