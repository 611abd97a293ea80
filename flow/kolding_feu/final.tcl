# ------------------------------------------------------------------------
# final.tcl: fill, supply connection, netlist, parasitics and DEF
# ------------------------------------------------------------------------

source flow/kolding_feu/corners.tcl
source flow/kolding_feu/arrivals.tcl
set_thread_count 4

read_db [stage_db $::env(FINAL_FROM)]
puts "Final stage from the $::env(FINAL_FROM) database"
set ::clock_tree_built 1
read_sdc constraints/kolding_feu_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   $build_dir/final
file mkdir $out

# ------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------

# Filler only, as in the partition: decap cells placed after detailed
# routing carry M1 shapes that the routes already pass over
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose

global_connect
report_design_area

# ------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first
write_db  [stage_db final]
write_def $out/$design.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/$design.v

# ------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------

extract_stage $out/$design.spef

write_clock_report $out/clock_arrival.rpt [clock_groups] \
    [read_port_latency $::env(CHANNEL_ARRIVAL) $placeholder_latency] extraction
