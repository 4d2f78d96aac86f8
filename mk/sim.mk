# GATE-LEVEL SIMULATION

SIM_DIR = build/sim
STDCELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IVERILOG = iverilog -g2012 -DFUNCTIONAL
VVP = vvp -n

SIM_CELLS = $(SIM_DIR)/cells/sg13g2_stdcell.v $(STDCELL_VERILOG)/sg13g2_udp.v
SIM_PARTITION_SRAMS = $(foreach macro,$(PARTITION_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_TOP_SRAMS = $(SIM_PARTITION_SRAMS) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Netlists under test. The top's final netlist comes with its routing. Until then a netlist written from
# an earlier database can stand in: make sim-top-netlist SIM_TOP_STAGE=4_cts writes $(SIM_DIR)/lpd_top_4_cts.v
# for SIM_TOP_NETLIST.
SIM_PARTITION_NETLIST ?= $(PARTITION_DIR)/6_final.v
SIM_TOP_NETLIST ?= $(TOP_DIR)/6_final.v

.PHONY: scan-sim-partition scan-sim-top scan-sim-bad xprop-top xprop-top-synth xprop-bad sim-top-netlist

# The kit's cell models do not parse in Icarus with their specify blocks, and those blocks also drive the
# delayed copies of the pins. The copy drops both and gives every flop output 1 ns, so that no flop
# output changes before a later branch of a zero-delay clock tree has clocked the next flop.
$(SIM_DIR)/cells/sg13g2_stdcell.v: $(STDCELL_VERILOG)/sg13g2_stdcell.v mk/sim.mk
	@mkdir -p $(@D)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_//g' \
	  -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #1 (Q, int_fwire_IQ);/' \
	  -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #1 (int_fwire_IQN, int_fwire_IQ);/' $< > $@.tmp
	! grep -q 'specify\|delayed_' $@.tmp
	test $$(grep -c 'buf #1 (Q, int_fwire_IQ)' $@.tmp) -eq $$(grep -c 'buf (Q, int_fwire_IQ)' $<)
	mv $@.tmp $@

SIM_TOP_STAGE ?= 4_cts
sim-top-netlist:
	@mkdir -p $(SIM_DIR)
	SIM_ODB=$(TOP_DIR)/$(SIM_TOP_STAGE).odb SIM_NETLIST=$(SIM_DIR)/lpd_top_$(SIM_TOP_STAGE).v \
	  $(OPENROAD) tests/scan/write_netlist.tcl

# SCAN SHIFT
# scan_chains traces the chains of a netlist into a file of lengths, scan_shift runs the testbench on it.
# Arguments: name, top module, netlists, macro models, then for scan_shift the testbench defines and the
# name of the lengths file.
scan_chains = $(PYTHON_EXE) tests/scan/chains.py --top $(2) $(addprefix --netlist ,$(3)) \
	  $(addprefix --library ,$(STDCELL_VERILOG)/sg13g2_stdcell.v $(filter-out %behavioral_bm_bist.v %ideal.v,$(4))) \
	  --output $(SIM_DIR)/$(1).chains

scan_shift = rm -f $(SIM_DIR)/$(1).log; $(IVERILOG) $(5) -o $(SIM_DIR)/$(1).vvp tests/scan/scan_tb.sv $(3) $(SIM_CELLS) $(4) \
	  && $(VVP) $(SIM_DIR)/$(1).vvp +chains=$(SIM_DIR)/$(6).chains > $(SIM_DIR)/$(1).log 2>&1; \
	  status=$$?; cat $(SIM_DIR)/$(1).log; exit $$status

scan-sim-partition: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	$(call scan_chains,scan_partition,lpd_partition,$(SIM_PARTITION_NETLIST),$(SIM_PARTITION_SRAMS))
	$(call scan_shift,scan_partition,lpd_partition,$(SIM_PARTITION_NETLIST),$(SIM_PARTITION_SRAMS),,scan_partition)
	grep -q "^scan shift PASS" $(SIM_DIR)/scan_partition.log

scan-sim-top: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	$(call scan_chains,scan_top,lpd_top,$(SIM_TOP_NETLIST) $(SIM_PARTITION_NETLIST),$(SIM_TOP_SRAMS))
	$(call scan_shift,scan_top,lpd_top,$(SIM_TOP_NETLIST) $(SIM_PARTITION_NETLIST),$(SIM_TOP_SRAMS),-DLPD_TOP,scan_top)
	grep -q "^scan shift PASS" $(SIM_DIR)/scan_top.log

# A copy of the partition netlist in which the first scan data pin takes scan_enable in place of the flop
# before it. The trace must find the break, and the shift must fail against the lengths of the intact netlist.
scan-sim-bad: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	rm -f $(SIM_DIR)/scan_bad_trace.log
	sed '0,/\.SCD([^)]*)/s//.SCD(scan_enable)/' $(SIM_PARTITION_NETLIST) > $(SIM_DIR)/scan_bad.v
	test $$(diff $(SIM_PARTITION_NETLIST) $(SIM_DIR)/scan_bad.v | grep -c '^>') -eq 1
	$(call scan_chains,scan_bad_intact,lpd_partition,$(SIM_PARTITION_NETLIST),$(SIM_PARTITION_SRAMS))
	! $(call scan_chains,scan_bad,lpd_partition,$(SIM_DIR)/scan_bad.v,$(SIM_PARTITION_SRAMS)) \
	  > $(SIM_DIR)/scan_bad_trace.log 2>&1
	cat $(SIM_DIR)/scan_bad_trace.log
	grep -q "chain [01] starts at scan_enable" $(SIM_DIR)/scan_bad_trace.log
	! ( $(call scan_shift,scan_bad,lpd_partition,$(SIM_DIR)/scan_bad.v,$(SIM_PARTITION_SRAMS),,scan_bad_intact) )
	grep -q "^scan shift FAIL" $(SIM_DIR)/scan_bad.log

# FOUR-STATE RESET
# xprop-top runs on the same netlists as the scan check, so scan_out is seen as stitched. xprop-top-synth
# runs on the synthesized netlists. Arguments: name, top netlist, partition netlist.
XPROP_TB ?= tests/xprop/xprop_tb.sv
xprop_run = rm -f $(SIM_DIR)/$(1).log; for netlist in $(2) $(3); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done; \
	  $(IVERILOG) -o $(SIM_DIR)/$(1).vvp $(XPROP_TB) $(2) $(3) \
	  $(SIM_CELLS) $(SIM_TOP_SRAMS) && $(VVP) $(SIM_DIR)/$(1).vvp > $(SIM_DIR)/$(1).log 2>&1; \
	  status=$$?; cat $(SIM_DIR)/$(1).log; exit $$status

xprop-top: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	$(call xprop_run,xprop_top,$(SIM_TOP_NETLIST),$(SIM_PARTITION_NETLIST))
	grep -q "^xprop PASS" $(SIM_DIR)/xprop_top.log

xprop-top-synth: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	$(call xprop_run,xprop_top_synth,$(TOP_DIR)/1_synth.v,$(PARTITION_DIR)/1_synth.v)
	grep -q "^xprop PASS" $(SIM_DIR)/xprop_top_synth.log

# A copy of the synthesized top in which the reset pin of the flop for laser_index[0] is tied inactive
xprop-bad: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	sed '/laser_index\[0\]\$$_DFFE_PN0P_ /,/);/s/\.RESET_B([^)]*)/.RESET_B(1\x27b1)/' $(TOP_DIR)/1_synth.v \
	  > $(SIM_DIR)/xprop_bad.v
	test $$(diff $(TOP_DIR)/1_synth.v $(SIM_DIR)/xprop_bad.v | grep -c '^>') -eq 1
	! ( $(call xprop_run,xprop_bad,$(SIM_DIR)/xprop_bad.v,$(PARTITION_DIR)/1_synth.v) )
	grep -q "^xprop FAIL" $(SIM_DIR)/xprop_bad.log
	grep -q "laser_index is" $(SIM_DIR)/xprop_bad.log
