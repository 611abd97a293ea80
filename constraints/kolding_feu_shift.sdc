# ------------------------------------------------------------------------
# kolding_feu_shift.sdc: top-level constraints, scan shift
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# clk: samples, seeds and points
# ------------------------------------------------------------------------

set core [at_mean_arrival clk]

set sample_inputs [get_ports {smp_data[*] smp_valid smp_up seed_valid seed_data[*]}]
set_input_delay {*}$core -max 400 $sample_inputs
set_input_delay {*}$core -min 0   $sample_inputs

set_input_delay {*}$core -max 500 [get_ports pt_ready]
set_input_delay {*}$core -min 0   [get_ports pt_ready]

set point_outputs [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$core -max 500 $point_outputs
set_output_delay {*}$core -min 0   $point_outputs

# ------------------------------------------------------------------------
# clk: scan ports and scan enable
# ------------------------------------------------------------------------

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain <= 33} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 4000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

# scan_en switches between shift and capture cycles, so its transitions are
# timed at every scan flop and clock gate. It is launched on clk, and the
# crossing bound below holds its paths into the ring_clk flops. That bound
# counts from the mean arrival at the clk flops, about 440 ps after the clock
# port at the top, so an outside budget of 400 ps left no time for the
# buffer tree to the ring_clk flops (run T7). Its budget is 100 ps.
set_input_delay {*}$core -max 100 [get_ports scan_en]
set_input_delay {*}$core -min 0   [get_ports scan_en]

# ------------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

set ring_scan_input  [get_ports {scan_in[34]}]
set ring_scan_output [get_ports {scan_out[34]}]
set_input_delay  {*}$ring -max 4000 $ring_scan_input
set_input_delay  {*}$ring -min 0    $ring_scan_input
set_output_delay {*}$ring -max 4000 $ring_scan_output
set_output_delay {*}$ring -min 0    $ring_scan_output

# ------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and reach only the reset
# synchronizers, which retime their release. Their delay is held to one
# core cycle, the longest bound that the specification allows.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A raw reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing ends on a two-flop
# synchronizer or on a handshake register that holds still while it is
# loaded, so its delay is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction, for the same reason
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
