source flow/sdc/lpd_top.func.sdc

# Core clock tightened from 7.142 ns to 4 ns
create_clock -name clk -period 4.0 -waveform {0 2.0} [get_ports clk]
