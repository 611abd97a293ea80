# ------------------------------------------------------------------------
# feu_channel_shift.sdc: channel partition, scan shift mode
# ------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------

# Each port faces one register station of the top. BUFx2 stands for the
# station flop's output stage, and 10 fF for its D pin (0.5 fF) and up
# to 50 um of M5 and M6 wire to it in the band.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The timing views are written without the clock's driving cell, since
# write_timing_model would add its delay (about 25 ps) to every arc and
# the top's tree already counts it. The views script sets timing_views.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# One set for all eight placements, 550 ps outside each way. Minimum
# delays keep flat hold at the boundary with the station window (10 ps)
# and 5 ps of margin:
#   input  24 ps fastest station clock-to-output (SDFHx4 SLVT, FF) - 15
#   output -(28 ps largest station hold time (SDFHx3 RVT, SS) + 15)
set outside [at_mean_arrival clk]

set input_max   550
set input_min     9
set output_max  550
set output_min  -43

# Reset, samples, seeds, configuration
set north_inputs [get_ports {rst_n smp_valid smp_up smp_data[*] seed_valid seed_data[*] cfg_threshold[*] cfg_max_passes[*]}]
set_input_delay {*}$outside -max $input_max $north_inputs
set_input_delay {*}$outside -min $input_min $north_inputs

# Result credits
set_input_delay {*}$outside -max $input_max [get_ports res_credit]
set_input_delay {*}$outside -min $input_min [get_ports res_credit]

# Results and status
set south_outputs [get_ports {res_valid res_data[*] sts_*}]
set_output_delay {*}$outside -max $output_max $south_outputs
set_output_delay {*}$outside -min $output_min $south_outputs

# Scan enable and chains
set_input_delay  {*}$outside -max $input_max  [get_ports scan_en]
set_input_delay  {*}$outside -min $input_min  [get_ports scan_en]
set_input_delay  {*}$outside -max $input_max  [get_ports scan_in[*]]
set_input_delay  {*}$outside -min $input_min  [get_ports scan_in[*]]
set_output_delay {*}$outside -max $output_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min $output_min [get_ports scan_out[*]]
