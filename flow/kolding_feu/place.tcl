# ------------------------------------------------------------------------
# place.tcl: global placement, station fences, repair and legalisation
# ------------------------------------------------------------------------

source flow/kolding_feu/setup.tcl
read_db [stage_db scan]
read_sdc constraints/kolding_feu_func.sdc
set_dont_use $dont_use

# The functional mode holds scan_en at 0, which would leave its net, with a
# load on every flop, unbuffered and unrepaired. It is freed here and timed
# as in shift: ten core cycles to the core flops, and the 1 ns crossing
# bound, which overrides the multicycle path, to the ring_clk flops.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 400 [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------

global_placement -density 0.65

# ------------------------------------------------------------------------
# Station fences
# ------------------------------------------------------------------------

# Each station gets the band beside its partition, and its cells are
# pulled into it before legalisation.
set partitions {}
set units      {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    } else {
        dict lappend units [lindex [split [$inst getName] /] 0] $inst
    }
}

proc pull_into {inst box} {
    lassign $box left bottom right top
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $left),   $right - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $bottom), $top   - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
}

foreach partition $partitions {
    regexp {(\d+)$} [$partition getName] -> beam
    set outline [$partition getBBox]
    set north [list [$outline xMin] [$outline yMax] [$outline xMax] [$core yMax]]
    set south [list [$outline xMin] [$core yMin]    [$outline xMax] [$outline yMin]]
    foreach {side box} [list north $north south $south] {
        set members [dict get $units u_${side}_$beam]
        foreach inst $members {
            pull_into $inst $box
        }
        fence ${side}_$beam $box $members
        puts [format "Fence %-8s %5d cells" ${side}_$beam [llength $members]]
    }
}

# Buffers that the repair adds join no fence, and a free cell finds few
# rows between the fences. Each new cell joins the fence that it lies in,
# or else is pulled into the nearest one, since the legaliser searches only
# 27 um around a cell.
proc adopt_new_cells {} {
    set joined 0
    set pulled 0
    foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set nearest  {}
        set distance Inf
        foreach region [$::block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            set dx  [expr {max([$box xMin] - $x, 0, $x - [$box xMax] + [[$inst getMaster] getWidth])}]
            set dy  [expr {max([$box yMin] - $y, 0, $y - [$box yMax] + [[$inst getMaster] getHeight])}]
            if {$dx + $dy < $distance} {
                set distance [expr {$dx + $dy}]
                set nearest  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
            }
        }
        if {$distance == 0} {
            incr joined
        } else {
            pull_into $inst [lrange $nearest 0 3]
            incr pulled
        }
        [lindex $nearest 4] addInst $inst
    }
    puts "New cells joined to fences: $joined, pulled into fences: $pulled"
}

# ------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------

# Slew repair alone strings scan_en, with a load on every flop, into a
# chain of 23 buffers. A fanout limit makes it build a tree.
set_max_fanout 32 [current_design]

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
adopt_new_cells
detailed_placement

# ------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup

# Buffers pulled off the partitions and resized cells leave some slew
estimate_parasitics -placement
repair_design
adopt_new_cells

# ------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area

# Cell count and threshold mix, taps aside
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "Cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $flavours L] / $cells}] \
    [expr {100.0 * [dict get $flavours R] / $cells}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  [stage_db place]
write_def $build_dir/place/$design.def
