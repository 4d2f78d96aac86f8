source flow/sdc/lpd_top.func.sdc

# The clock buffers of u_partition0 twice as slow, as an overloaded tree would be
set buffers [get_cells {u_partition0/clkbuf_* u_partition0/delaybuf_*}]
set_timing_derate -early 2.0 -cell_delay $buffers
set_timing_derate -late 2.0 -cell_delay $buffers
