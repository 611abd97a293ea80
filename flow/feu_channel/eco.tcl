# ------------------------------------------------------------------------
# eco.tcl: channel partition timing repair on the routed database
# ------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/feu_channel/settings.tcl
set_thread_count $thread_count

read_db $build_dir/detail_route/$design.odb
read_repair_corners
read_spef -corner ss $build_dir/detail_route/$design.spef
read_spef -corner ff $build_dir/detail_route/$design.spef
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set out   $build_dir/eco
file mkdir $out

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

# Shift paths are repaired with the functional ones, as in the earlier
# stages
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min $scan_enable_min_delay [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

global_route -start_incremental
source flow/feu_channel/sram_clock.tcl

# Extracted, a few nets of the sine and cosine tables drove 20 pins past
# the 320 ps slew limit that the routing estimates had kept them under
# (run P6), so the design rules are repaired here too
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold  -hold_margin  $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Only new and resized cells move in legalisation
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "ECO cells placed: [llength $moved]"

# Every net is routed again from the global route's guides. Routing only
# the changed nets stopped with DRT-1231 on an untouched scan pin (run P9,
# u_sequencer/set_bin[92]). Restarted, the router left 103 violations, and
# with the other nets held as special nets it removed their wires.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out/antenna.rpt

# ------------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out/$design.odb
