# ------------------------------------------------------------------------
# model_accuracy.tcl: the top's timing model against flat timing
# ------------------------------------------------------------------------

# One session reads either the top's Liberty model inside a wrapper
# netlist (SIDE=lib) or the flat design, both netlists with each level's
# extracted SPEF (SIDE=flat), at the corner CORNER. Both read the same
# short constraints: clk at 1 ns and ring_clk at 10 ns on their ports,
# propagated, without a driver on the clocks, BUFx2 on the other inputs,
# 10 fF on the outputs, zero input and output delays. For an input the
# session writes the setup and hold constraint against its clock port
# (the period less the setup slack, and minus the hold slack), for an
# output the clock-to-output time of the latest and the earliest path,
# once without derates and once with the functional SDC's 5% derates on
# cells and nets. Each figure is a line "ROW side derate port kind a b
# pin" in ROWS; a port without a path stops the session.

set side   $env(SIDE)
set corner $env(CORNER)
set rows   $env(ROWS)
file delete -force $rows

sta::suppress_msg_id 1212
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

if {$side eq "lib"} {
    read_liberty $env(TOP_LIB)
    read_verilog $env(WRAPPER)
    link_design wrapper
} elseif {$side eq "flat"} {
    read_verilog $env(TOP_NETLIST)
    read_verilog $env(CHANNEL_NETLIST)
    link_design kolding_feu
    read_spef $env(TOP_SPEF)
    set partitions [get_cells -filter "ref_name == feu_channel" *]
    if {[llength $partitions] != 8} {
        error "[llength $partitions] partitions linked, 8 expected"
    }
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $env(CHANNEL_SPEF)
    }
} else {
    error "SIDE must be lib or flat, not $side"
}

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Ports sampled from each group of the interface
set groups {
    samples {clk {smp_data[0] smp_data[23] smp_data[96] smp_data[191] smp_valid smp_up} {}}
    seeds   {clk {seed_data[0] seed_data[31] seed_valid} {}}
    points  {clk {pt_ready} {pt_valid pt_data[0] pt_data[31] pt_data[63]}}
    ring    {ring_clk {ring_in_valid ring_in_data[0] ring_in_addr[15]} {ring_out_valid ring_out_data[0] ring_out_data[31]}}
}
dict for {group spec} $groups {
    lassign $spec clock inputs outputs
    foreach port $inputs  { set_input_delay  0 -clock $clock [get_ports $port] }
    foreach port $outputs { set_output_delay 0 -clock $clock [get_ports $port] }
}

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no $side path $args"
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]]
}

set channel [open $rows w]
foreach derate {none ocv} {
    if {$derate eq "ocv"} {
        set_timing_derate -early 0.95 -cell_delay -net_delay
        set_timing_derate -late  1.05 -cell_delay -net_delay
    }
    dict for {group spec} $groups {
        lassign $spec clock inputs outputs
        set period [expr {$clock eq "clk" ? 1000.0 : 10000.0}]
        foreach port $inputs {
            lassign [worst max -from [get_ports $port]] setup end
            lassign [worst min -from [get_ports $port]] hold
            puts $channel [format "ROW %s %s %s in %.1f %.1f %s" $side $derate $port \
                [expr {$period - $setup}] [expr {-$hold}] $end]
        }
        foreach port $outputs {
            lassign [worst max -to [get_ports $port]] late end start
            lassign [worst min -to [get_ports $port]] early
            puts $channel [format "ROW %s %s %s out %.1f %.1f %s" $side $derate $port \
                [expr {$period - $late}] $early $start]
        }
    }
}
close $channel
puts "model_accuracy: [exec wc -l < $rows] rows in $rows"
