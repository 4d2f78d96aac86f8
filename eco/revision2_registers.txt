# Registers whose next state changes in revision 2, from the patch's RTL difference
# Every register that the sequencer's slot choice (chosen) feeds; open_first is kept as applied_index
u_sequencer/push_index*
u_sequencer/applied_index*
u_sequencer/open_second*
u_sequencer/laser_index*
u_sequencer/laser_spacing*
# The ID value differs in bits 1 and 0 only
u_regfile/axi_rdata[0]$*
u_regfile/axi_rdata[1]$*
