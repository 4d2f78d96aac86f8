# FUNCTIONAL ECO
# Revision 2 was a patch on a copy of the frozen sources, synthesized as the reference netlist, and an ECO
# stage on the frozen top's final database. Since rtl/ holds revision 2 and the top is built whole, this
# fragment, eco/revision2.patch, eco/revision2_registers.txt and eco/lpd_top_eco.toml are no longer part
# of the build. They run at commit 3b7cf39 (Release 1.5), where they lie in mk/ and signoff/.
ECO_PATCH = eco/revision2.patch
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_TOP_DIR = $(ECO_DIR)/lpd_top
ECO_COPIED = rtl model tb tests/xprop designs flow signoff

ECO_TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/lpd_top/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP_DIR)/orfs \
	PARTITION_DIR=$(CURDIR)/$(PARTITION_DIR) LPD_ROOT=$(CURDIR)/$(ECO_SRC)

.PHONY: eco-copy synth-eco eco-cones eco-top eco-cones-bad ci-eco-cones

# The copy is made afresh each time; the stages below judge it by content.
eco-copy:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/build $(ECO_SRC)/tests
	@cp -r $(filter-out tests/%,$(ECO_COPIED)) $(ECO_SRC)/
	@cp -r $(filter tests/%,$(ECO_COPIED)) $(ECO_SRC)/tests/
	@ln -s $(CURDIR)/$(TECH_DIR) $(ECO_SRC)/build/tech
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@$(PYTHON_EXE) flow/scripts/eco_design.py designs/lpd_top.json $(ECO_SRC) $(ECO_DIR)/lpd_top.json
	@echo "eco-copy: $(ECO_PATCH) applied to $(ECO_SRC)"

synth-eco: tech abstract-partition eco-copy
	@$(STAGE) --name synth-eco --stamp $(ECO_TOP_DIR)/stamps/synth --log $(ECO_TOP_DIR)/logs/1_synth.log \
	  $(addprefix --input $(ECO_SRC)/,$(shell $(PYTHON_EXE) flow/scripts/design_files.py designs/lpd_top.json)) \
	  --input $(ECO_SRC)/designs/lpd_top.json --input $(ECO_SRC)/flow/lpd_top/config.mk --input flow/kit.mk $(addprefix --input ,$(ABSTRACT_FILES)) \
	  --input $(TOP_SDC) --input flow/scripts/synth.sh --input flow/scripts/synth_cells.py $(addprefix --input ,$(TECH_FILES)) \
	  --output $(ECO_TOP_DIR)/1_synth.v \
	  -- sh flow/scripts/synth.sh "$(ECO_TOP_ORFS)" lpd_top $(ECO_TOP_DIR)

ECO_ENV = $(subst BUILD=$(TOP_DIR),BUILD=$(ECO_TOP_DIR),$(TOP_ENV))
ECO_LIBS = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(TOP_MACROS)) $(ABSTRACT_DIR)/lpd_partition_slow.lib

eco-cones: synth-eco
	@$(STAGE) --name eco-cones --stamp $(ECO_TOP_DIR)/stamps/cones --log $(ECO_TOP_DIR)/logs/6_0_cones.log \
	  --input $(ECO_TOP_DIR)/1_synth.v --input eco/revision2_registers.txt --input flow/scripts/eco_cones.py $(addprefix --input ,$(ECO_LIBS)) \
	  --output $(ECO_TOP_DIR)/eco_flat.json --output $(ECO_TOP_DIR)/eco_cones.tcl \
	  -- sh -c 'yosys -q -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO_TOP_DIR)/1_synth.v; \
	  hierarchy -top lpd_top; setattr -mod -unset keep_hierarchy; flatten -separator /; write_json $(ECO_TOP_DIR)/eco_flat.json" \
	  && $(PYTHON_EXE) flow/scripts/eco_cones.py --netlist $(ECO_TOP_DIR)/eco_flat.json --registers eco/revision2_registers.txt \
	  --prefix eco1_ --out $(ECO_TOP_DIR)/eco_cones.tcl'

# The start is the frozen top's final database with its extraction, copied so that the rounds below
# read and write one folder.
eco-top: eco-cones final-top
	@$(STAGE) --name eco-cut --stamp $(ECO_TOP_DIR)/stamps/cut --log $(ECO_TOP_DIR)/logs/6_0_cut.log \
	  --input $(ECO_TOP_DIR)/eco_flat.json --input $(TOP_DIR)/6_final.v --input eco/revision2_registers.txt \
	  --input flow/scripts/eco_cones.py $(addprefix --input ,$(ECO_LIBS)) \
	  --output $(ECO_TOP_DIR)/eco_start.json --output $(ECO_TOP_DIR)/eco_cut.tcl \
	  -- sh -c 'yosys -q -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $(TOP_DIR)/6_final.v; \
	  hierarchy -top lpd_top; write_json $(ECO_TOP_DIR)/eco_start.json" \
	  && $(PYTHON_EXE) flow/scripts/eco_cones.py --netlist $(ECO_TOP_DIR)/eco_flat.json --registers eco/revision2_registers.txt \
	  --start $(ECO_TOP_DIR)/eco_start.json --liberty $(STDCELL_SLOW_LIB) --prefix eco1_ --out $(ECO_TOP_DIR)/eco_cut.tcl'
	@$(STAGE) --name eco-start --stamp $(ECO_TOP_DIR)/stamps/start --log $(ECO_TOP_DIR)/logs/6_0_start.log \
	  $(addprefix --input $(TOP_DIR)/6_final,.odb _slow.spef _fast.spef) $(addprefix --output $(ECO_TOP_DIR)/6_0_frozen,.odb _slow.spef _fast.spef) \
	  -- sh -c 'for file in .odb _slow.spef _fast.spef; do cp $(TOP_DIR)/6_final$$file $(ECO_TOP_DIR)/6_0_frozen$$file; done'
	@$(STAGE) --name eco-function --stamp $(ECO_TOP_DIR)/stamps/eco --log $(ECO_TOP_DIR)/logs/6_1_eco.log \
	  $(addprefix --input $(ECO_TOP_DIR)/6_0_frozen,.odb _slow.spef _fast.spef) --input $(ECO_TOP_DIR)/eco_cut.tcl --input $(TOP_SDC) \
	  --input flow/scripts/eco_function.tcl $(addprefix --input ,$(COMMON_TCL) $(ABSTRACT_FILES)) \
	  $(addprefix --output $(ECO_TOP_DIR)/6_1_eco.,odb def v) --output $(ECO_TOP_DIR)/6_1_eco_cells.txt \
	  -- env $(ECO_ENV) ECO_FROM=6_0_frozen ECO_TO=6_1_eco ECO_ROUND=1 ECO_CONES=$(ECO_TOP_DIR)/eco_cut.tcl $(OPENROAD) flow/scripts/eco_function.tcl
	@$(STAGE) --name extract-eco-function --stamp $(ECO_TOP_DIR)/stamps/extract_eco --log $(ECO_TOP_DIR)/logs/6_1_extract.log \
	  --input $(ECO_TOP_DIR)/6_1_eco.odb --input $(TOP_SDC) $(addprefix --input ,$(EXTRACT_TCL) $(COMMON_TCL) $(ABSTRACT_FILES)) \
	  $(addprefix --output $(ECO_TOP_DIR)/6_1_eco,.spef _slow.spef _fast.spef) \
	  -- env $(ECO_ENV) EXTRACT=6_1_eco RCX_RULES=$(KIT_DIR)/rcx_patterns.rules $(OPENROAD) flow/scripts/extract.tcl
	@$(STAGE) --name eco-function-final --stamp $(ECO_TOP_DIR)/stamps/eco_final --log $(ECO_TOP_DIR)/logs/6_2_eco.log \
	  $(addprefix --input $(ECO_TOP_DIR)/6_1_eco,.odb _slow.spef _fast.spef _cells.txt) --input $(ECO_TOP_DIR)/eco_cut.tcl --input $(TOP_SDC) \
	  --input flow/scripts/eco_function.tcl $(addprefix --input ,$(COMMON_TCL) $(ABSTRACT_FILES)) \
	  $(addprefix --output $(ECO_TOP_DIR)/6_final.,odb def v) \
	  -- env $(ECO_ENV) ECO_FROM=6_1_eco ECO_TO=6_final ECO_ROUND=2 ECO_CONES=$(ECO_TOP_DIR)/eco_cut.tcl $(OPENROAD) flow/scripts/eco_function.tcl
	@$(STAGE) --name extract-eco-final --stamp $(ECO_TOP_DIR)/stamps/extract_final --log $(ECO_TOP_DIR)/logs/6_extract.log \
	  --input $(ECO_TOP_DIR)/6_final.odb --input $(TOP_SDC) $(addprefix --input ,$(EXTRACT_TCL) $(COMMON_TCL) $(ABSTRACT_FILES)) \
	  $(addprefix --output $(ECO_TOP_DIR)/6_final,.spef _slow.spef _fast.spef) \
	  -- env $(ECO_ENV) EXTRACT=6_final RCX_RULES=$(KIT_DIR)/rcx_patterns.rules $(OPENROAD) flow/scripts/extract.tcl
	@$(STAGE) --name gds-eco --stamp $(ECO_TOP_DIR)/stamps/gds --log $(ECO_TOP_DIR)/logs/6_gds.log \
	  --input $(ECO_TOP_DIR)/6_final.def --input flow/scripts/gds.py $(addprefix --input ,$(KLAYOUT_FILES) $(ECO_TOP_LEFS) $(ECO_TOP_GDS)) \
	  --output $(ECO_TOP_DIR)/6_final.gds \
	  -- $(PYTHON_EXE) flow/scripts/gds.py --design lpd_top --def $(ECO_TOP_DIR)/6_final.def \
	  --lyt $(KIT_DIR)/sg13g2.lyt --map $(KIT_DIR)/sg13g2.map --allow-empty '$(SRAM_EMPTY_CELLS)' \
	  $(addprefix --lef ,$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ECO_TOP_LEFS)) \
	  $(addprefix --gds ,$(KIT_DIR)/gds/sg13g2_stdcell.gds $(ECO_TOP_GDS)) \
	  --out $(ECO_TOP_DIR)/6_final.gds
	@$(STAGE) --name image-eco --stamp $(ECO_TOP_DIR)/stamps/image_final --log $(ECO_TOP_DIR)/logs/6_image.log \
	  --input $(ECO_TOP_DIR)/6_final.odb --input flow/scripts/image.tcl --output $(ECO_TOP_DIR)/reports/6_final.png \
	  -- env $(ECO_ENV) IMAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/image.tcl

ECO_TOP_LEFS = $(call sram_lef,$(TOP_MACROS)) $(ABSTRACT_DIR)/lpd_partition.lef
ECO_TOP_GDS = $(call sram_gds,$(TOP_MACROS)) $(PARTITION_DIR)/6_final.gds

# CHECKS ON THE PATCHED COPY
# CI runs the bench checks and a shorter seed list on revision 2, beside those on the frozen revision.
ECO_BENCH_SEEDS ?= $(shell seq 2 51)

.PHONY: bench-eco bench-seeds-eco signoff-run-eco

bench-eco: eco-copy
	$(SIGNOFF) run signoff/lpd_top_eco.toml --only $(BENCH_CHECKS) --out $(CHECKS_OUT)/lpd_top_eco.bench

bench-seeds-eco: eco-copy
	$(MAKE) --no-print-directory bench-seeds BENCH_JSON=$(ECO_DIR)/lpd_top.json BENCH_DIR=$(ECO_DIR)/bench_seeds \
	  BENCH_SEEDS="$(ECO_BENCH_SEEDS)"

signoff-run-eco:
	$(SIGNOFF) run signoff/lpd_top_eco.toml $(SIGNOFF_RECORD)

# A build folder as the own checks expect it, with the ECO's top and its sign-off run in place of the
# frozen top's
ECO_VIEW = $(ECO_DIR)/view

.PHONY: eco-view

eco-view:
	@rm -rf $(ECO_VIEW)
	@mkdir -p $(ECO_VIEW)
	@for entry in build/*; do \
	  case $${entry##*/} in lpd_top|eco|signoff) ;; *) ln -s $(CURDIR)/$$entry $(ECO_VIEW)/ ;; esac; \
	done
	@ln -s $(CURDIR)/$(ECO_TOP_DIR) $(ECO_VIEW)/lpd_top
	@mkdir -p $(ECO_VIEW)/signoff
	@ln -s $(CURDIR)/build/signoff/lpd_partition $(ECO_VIEW)/signoff/lpd_partition
	@ln -s $(CURDIR)/build/signoff/lpd_top-eco $(ECO_VIEW)/signoff/lpd_top
	@ls $(ECO_VIEW)

# The cone extraction must stop on a register list with a name that the netlist does not hold. CI runs it
# on the reference netlist synthesized on the partition's clock-tree views.
ci-eco-cones:
	$(MAKE) --no-print-directory eco-cones-bad VIEW_SOURCE=4_cts

eco-cones-bad: eco-cones
	@mkdir -p $(CHECKS_OUT)
	! $(PYTHON_EXE) flow/scripts/eco_cones.py --netlist $(ECO_TOP_DIR)/eco_flat.json --registers tests/cases/eco_registers_bad.txt \
	  --prefix eco1_ --out $(CHECKS_OUT)/eco_cones_bad.tcl > $(CHECKS_OUT)/eco_cones_bad.log 2>&1
	@cat $(CHECKS_OUT)/eco_cones_bad.log
	grep -q "no register matches u_sequencer/open_first\*" $(CHECKS_OUT)/eco_cones_bad.log

# LAYERS THE ECO CHANGED
# Compares the top cell of the frozen top's GDS with the ECO's: an instance found in only one changes every
# layer its master draws, a routing shape its own layer. A report for the record, outside make signoff. It
# stops when both layouts are the same (seen with the frozen GDS given twice).
eco-layers:
	@mkdir -p $(ECO_TOP_DIR)/reports
	$(PYTHON_EXE) flow/scripts/gds_layer_diff.py --before $(TOP_DIR)/6_final.gds --after $(ECO_TOP_DIR)/6_final.gds \
	  --top lpd_top --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(ECO_TOP_DIR)/reports/layers.txt
	@cat $(ECO_TOP_DIR)/reports/layers.txt
