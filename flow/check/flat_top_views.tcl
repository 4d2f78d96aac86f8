set output $::env(FLAT_OUT)
file mkdir $output

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
source $::env(TECH)/layer_rc.tcl

# The wires of an unrouted database are estimated from placement
estimate_parasitics -placement -spef_file $output/lpd_top.estimated.spef
write_verilog $output/lpd_top.4_cts.v
