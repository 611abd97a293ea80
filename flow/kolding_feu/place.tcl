# ------------------------------------------------------------------------
# place.tcl: global placement, station fences, repair and legalisation
# ------------------------------------------------------------------------

source flow/kolding_feu/setup.tcl
source flow/kolding_feu/fences.tcl
read_db [stage_db scan]
read_sdc constraints/kolding_feu_func.sdc
set_dont_use $dont_use

# The functional mode holds scan_en at 0, which would leave its net, with a
# load on every flop, unbuffered and unrepaired. It is freed here and timed
# as in shift: ten core cycles to the core flops, and the 1 ns crossing
# bound, which overrides the multicycle path, to the ring_clk flops.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 100 [get_ports scan_en]
set_input_delay -clock clk -min 0   [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set core  [$block getCoreArea]

set row_height [[[lindex [$block getRows] 0] getBBox] dy]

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

foreach partition $partitions {
    regexp {(\d+)$} [$partition getName] -> beam
    set outline [$partition getBBox]
    # The row beside each edge of the partition is cut in the floorplan
    set north [list [$outline xMin] [expr {[$outline yMax] + $row_height}] [$outline xMax] [$core yMax]]
    set south [list [$outline xMin] [$core yMin] [$outline xMax] [expr {[$outline yMin] - $row_height}]]
    foreach {side box} [list north $north south $south] {
        set members [dict get $units u_${side}_$beam]
        foreach inst $members {
            pull_into $inst $box
        }
        fence ${side}_$beam $box $members
        puts [format "Fence %-8s %5d cells" ${side}_$beam [llength $members]]
    }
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
