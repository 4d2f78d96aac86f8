# CLOCK
create_clock -name clk -period 7.142 -waveform {0 3.571} [get_ports clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# FUNCTIONAL MODE

# Scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports {scan_enable test_mode}]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input && name != clk" *]

# The timing views leave the clock port undriven, since a driving cell there would be counted into every arc
# and the top's own tree drives the pin. The view writer sets LPD_TIMING_VIEWS to 1.
if {![info exists ::env(LPD_TIMING_VIEWS)] || $::env(LPD_TIMING_VIEWS) != 1} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

set_load 0.020 [all_outputs]

# PORT BUDGET
#
# Every port runs flop to flop with a top register in one 7.142 ns cycle. Inside, a port needs its
# buffer, up to 200 um of wire and the port register's setup or clock-to-output, about 0.9 ns with the
# 0.2 ns uncertainty. Outside, the top needs its register (0.4 ns), up to 3 mm of buffered wire between
# the east-end sequencer and partition 0 (2.4 ns at 0.75 ns a mm with derate) and 0.6 ns of skew
# between the levels, about 3.4 ns. We give the top 4.3 ns (60%) and keep 2.84 ns here, which leaves
# about 1 ns spare on the top's side and 1.9 ns here. Hold across the boundary is timed at the top
# against this block's views, so the minimum delays are 0.
set outside 4.3

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PHOTON PORT, SOUTH EDGE
set photon_in [get_ports photon_* -filter "direction == input"]
set photon_out [get_ports photon_* -filter "direction == output"]
set_input_delay {*}$core -max $outside $photon_in
set_input_delay {*}$core -min 0.0 $photon_in
set_output_delay {*}$core -max $outside $photon_out
set_output_delay {*}$core -min 0.0 $photon_out

# NORTH EDGE: WINDOWS, PUSHES, EVENTS, SUMMARIES, ACCESS SLOTS, FLAGS, SCAN
set north_in [get_ports -filter "direction == input && name !~ photon_* && name != clk && name != rst_n" *]
set north_out [get_ports -filter "direction == output && name !~ photon_*" *]
set_input_delay {*}$core -max $outside $north_in
set_input_delay {*}$core -min 0.0 $north_in
set_output_delay {*}$core -max $outside $north_out
set_output_delay {*}$core -min 0.0 $north_out

# RESET

# rst_n is asynchronous. It gets the budget of its neighbours, so that the timer has a clock for every
# input, and its set_max_delay below is the bound that holds it.
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# The port delay counts from the registers' mean clock arrival, so the bound below counts from that edge
# too. -ignore_clock_latency drops the capture latency but not the reference pin's, which the delay carries.
set core_origin [mean_clock_arrival clk slow]

# rst_n is synchronized again here and reaches only the synchronizer, so one period from the top bounds it
set_max_delay [expr {7.142 + $core_origin}] -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer's first stage has no hold requirement on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
