# ------------------------------------------------------------------------
# global_place.tcl: channel partition global placement and scan chains
# ------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/feu_channel/settings.tcl
set_thread_count $thread_count

read_db $build_dir/scan/$design.odb
read_corner_libraries SS
read_checked_sdc $func_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Ideal clock with the partition's planned insertion delay
set_clock_latency $clock_latency [get_clocks clk]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# Port flops
# ------------------------------------------------------------------------

# Each port flop is set just inside the core next to its pin, and held
# there (FIRM) while the rest is placed around it. Detailed placement
# legalises it.
source flow/feu_channel/port_flops.tcl

set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set port_count 0
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name]} {
        continue
    }
    set flops [port_flops $bterm]
    if {![llength $flops]} {
        if {[llength [[$bterm getNet] getITerms]]} {
            lappend missing $name
        }
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach flop $flops {
        if {[$flop getPlacementStatus] eq "FIRM"} {
            continue
        }
        set width [[$flop getMaster] getWidth]
        set left  [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
        set depth [expr {(1 + $port_count % 6) * $row_height}]
        if {[$pin yMin] > [$core yMax]} {
            set bottom [expr {[$core yMax] - $depth - $row_height}]
        } else {
            set bottom [expr {[$core yMin] + $depth}]
        }
        $flop setLocation $left $bottom
        $flop setPlacementStatus FIRM
        incr port_count
    }
}
if {[llength $missing]} {
    error "no port flop found for [join $missing {, }]"
}
puts "port flops held at their pins: $port_count"

# ------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

# The flops are cut into chain_count bands of equal count from west to
# east. Each chain runs down the west half of its band and back up the
# east half, from scan_in[k] to scan_out[k] on the north edge. SDFH has
# only QN, so each flop's SI takes the previous flop's inverted output.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

file mkdir $build_dir/global_place
set report [open $build_dir/global_place/chains.rpt w]
puts $report [format "%-6s %7s %-12s %s" chain flops polarity "first, last"]
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $flop_count / $chain_count}]
    set last  [expr {($k + 1) * $flop_count / $chain_count - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $flops $first [expr {$middle - 1}]]]
    set up   [lsort -integer -increasing -index 1 [lrange $flops $middle $last]]
    set chain [lmap entry [concat $down $up] {lindex $entry 2}]

    set previous [[$block findBTerm scan_in\[$k\]] getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$flop getName]_scan]
        }
        set previous [$output getNet]
    }

    # The RTL ties scan_out low. The port leaves the tie, and the tie
    # cell and any buffer behind it go when nothing else uses them.
    set port [$block findBTerm scan_out\[$k\]]
    set dead [$port getNet]
    $port disconnect
    while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1} {
        set driver [[lindex [$dead getITerms] 0] getInst]
        set input  [signal_iterm $driver input]
        set next   [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $dead
        set dead $next
    }
    $port connect $previous

    set polarity [expr {[llength $chain] % 2 ? "inverting" : "true"}]
    puts $report [format "%-6d %7d %-12s %s, %s" $k [llength $chain] $polarity \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [exec cat $build_dir/global_place/chains.rpt]

# Buffers added by the resizer get their supplies here
global_connect

write_db $build_dir/global_place/$design.odb
