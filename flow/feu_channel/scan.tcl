# ------------------------------------------------------------------------
# scan.tcl: channel partition scan flop swap
# ------------------------------------------------------------------------

source flow/feu_channel/settings.tcl

read_db $build_dir/power/$design.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------

# SDFH has two pins more than DFFHQN, which swapMaster refuses, so each
# flop is rebuilt under its own name. D, CLK and QN keep their nets and
# SE joins scan_en. SI stays open until the chains are stitched after
# global placement.
set swapped {}
foreach inst [$block getInsts] {
    set twin [scan_master_name [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    dict incr swapped $twin
}
global_connect

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

# Every register must now be a scan flop, and every clock gate must
# take scan_en on its test pin.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match ICG* $name]} {
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            error "clock gate [$inst getName] has no scan_en on SE"
        }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $name]} {
        error "[$inst getName] ($name) has no scan twin"
    }
}

file mkdir $build_dir/scan
set report [open $build_dir/scan/swap.rpt w]
dict for {master count} $swapped {
    puts $report [format "%-24s %6d" $master $count]
}
puts $report [format "%-24s %6d" total [tcl::mathop::+ {*}[dict values $swapped]]]
close $report
puts [exec cat $build_dir/scan/swap.rpt]

write_db $build_dir/scan/$design.odb
