# CLOCKS

# Both clocks come from one source, edge-aligned at the pins, so they are timed together
create_clock -name clk -period 7.142 -waveform {0 3.571} [get_ports clk]
create_clock -name axi_aclk -period 14.284 -waveform {0 7.142} [get_ports axi_aclk]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input && name != clk && name != axi_aclk" *]

# The timing views leave the clock ports undriven, since a driving cell there would be counted into every
# arc. The view writer sets LPD_TIMING_VIEWS to 1.
if {![info exists ::env(LPD_TIMING_VIEWS)] || $::env(LPD_TIMING_VIEWS) != 1} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk axi_aclk}]
}

set_load 0.020 [all_outputs]

# SLEW
# The kit's cells allow 2.5 ns. Weak gates on the strip's long wires reached 1.1 ns, over a nanosecond of
# delay each, and the clock gate enable of the summary unit failed by 0.063 ns, so repair buffers every net
# of the top to 0.75 ns.
set_max_transition 0.75 [current_design]

# Port delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_aclk]

# PHOTON LANES, SOUTH EDGE
set photon_in [get_ports {photon_valid* photon_data*}]
set_input_delay {*}$core -max 3.2 $photon_in
set_input_delay {*}$core -min 0.0 $photon_in
set_output_delay {*}$core -max 3.2 [get_ports photon_ready*]
set_output_delay {*}$core -min 0.0 [get_ports photon_ready*]

# EVENT OUTPUT, NORTH EDGE
set_output_delay {*}$core -max 3.6 [get_ports {event_valid* event_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {event_valid* event_data*}]
set_input_delay {*}$core -max 3.6 [get_ports event_ready]
set_input_delay {*}$core -min 0.0 [get_ports event_ready]

# LASER PORT, EAST EDGE
set_output_delay {*}$core -max 3.9 [get_ports laser_*]
set_output_delay {*}$core -min 0.0 [get_ports laser_*]

# AXI4-LITE, WEST EDGE
set axi_in [get_ports axi_* -filter "direction == input && name != axi_aclk && name != axi_aresetn"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$register -max 6.4 $axi_in
set_input_delay {*}$register -min 0.0 $axi_in
set_output_delay {*}$register -max 6.4 $axi_out
set_output_delay {*}$register -min 0.0 $axi_out

# TEST PORTS, WEST EDGE
set_input_delay {*}$core -max 3.571 [get_ports {scan_enable test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_enable test_mode}]

# chains 0 to 9 run on clk, chain 10 on axi_aclk
set_input_delay {*}$core -max 3.571 [get_ports {scan_in[9:0]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[9:0]}]
set_output_delay {*}$core -max 3.571 [get_ports {scan_out[9:0]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[9:0]}]
set_input_delay {*}$register -max 7.142 [get_ports {scan_in[10]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$register -max 7.142 [get_ports {scan_out[10]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[10]}]

# RESETS

# Both reset ports are asynchronous. Each gets the budget of its neighbours, so that the timer has a clock
# for every input, and its set_max_delay below is the bound that holds it.
set_input_delay {*}$core -max 3.571 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$register -max 6.4 [get_ports axi_aresetn]
set_input_delay {*}$register -min 0.0 [get_ports axi_aresetn]

# The port delay counts from the registers' mean clock arrival, so the bound below counts from that edge
# too. -ignore_clock_latency drops the capture latency but not the reference pin's, which the delay carries.
set core_origin [mean_clock_arrival clk slow]
set register_origin [mean_clock_arrival axi_aclk slow]

# rst_n reaches only the core reset synchronizer, so one core period bounds it
set_max_delay [expr {7.142 + $core_origin}] -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous port has no hold requirement at a synchronizer
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn reaches the register file's reset synchronizer and, through an AND with its output, the
# reset pins of the two AXI response registers, so one axi_aclk period bounds it
set_max_delay [expr {14.284 + $register_origin}] -ignore_clock_latency -from [get_ports axi_aresetn]

# An asynchronous port has no hold requirement at a synchronizer. At the response registers the port only
# asserts the reset, since the synchronized reset is still low when the port rises, so no removal check applies.
set_false_path -hold -from [get_ports axi_aresetn]
