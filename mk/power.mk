# IDLE POWER

# Standard-cell power of an idle block against the sustained workload, from a gate-level simulation of the
# final netlists at the typical corner. The SRAM macros are reported apart and not counted.
POWER_DIR ?= build/power
POWER_LIMIT_PCT ?= 15
POWER_MIN_ANNOTATED_PCT ?= 99
POWER_WINDOW ?= 1024
POWER_OPENROAD = openroad -no_init -threads 1 -exit

POWER_PARTITION_DB ?= $(PARTITION_DIR)/6_final.odb
POWER_PARTITION_NETLIST ?= $(PARTITION_DIR)/6_final.v
POWER_PARTITION_SPEF ?= $(PARTITION_DIR)/6_final.spef
POWER_PARTITION_LIB ?= $(ABSTRACT_DIR)/lpd_partition_typ.lib

# The top is measured on its final database once that is built, else on its clock-tree database with
# parasitics estimated from placement.
POWER_TOP_DB ?= $(if $(wildcard $(TOP_DIR)/6_final.odb),$(TOP_DIR)/6_final.odb,$(TOP_DIR)/4_cts.odb)
POWER_TOP_SPEF ?= $(if $(filter %6_final.odb,$(POWER_TOP_DB)),$(TOP_DIR)/6_final.spef)

# Kit models of the cells and SRAMs
POWER_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_MODELS = $(POWER_CELL_MODELS)/sg13g2_stdcell.v $(POWER_CELL_MODELS)/sg13g2_udp.v \
	$(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

POWER_PARTITION_ENV = POWER_DB=$(POWER_PARTITION_DB) POWER_SPEF=$(POWER_PARTITION_SPEF) POWER_SDC=$(PARTITION_SDC) \
	POWER_LIBS="$(STDCELL_TYP_LIB) $(call sram_typ_lib,$(PARTITION_MACROS))" TECH=$(TECH_DIR) \
	POWER_SCOPES="$(foreach index,0 1 2 3,lpd_power_tb/dut/u_partition$(index))"
POWER_TOP_ENV = POWER_DB=$(POWER_TOP_DB) POWER_SPEF=$(POWER_TOP_SPEF) POWER_SDC=$(TOP_SDC) \
	POWER_LIBS="$(STDCELL_TYP_LIB) $(call sram_typ_lib,$(TOP_MACROS)) $(POWER_PARTITION_LIB)" TECH=$(TECH_DIR) \
	POWER_SCOPES=lpd_power_tb/dut

# Power sessions of one phase: the partition netlist read once for all four instances, and the top's own cells
power_sessions = \
	env $(POWER_PARTITION_ENV) POWER_PHASE=$(1) POWER_VCD=$(2)/$(1).vcd POWER_REPORT=$(2)/partition_$(1).txt \
	  $(POWER_OPENROAD) flow/check/power.tcl > $(2)/partition_$(1).log 2>&1 & partition=$$!; \
	env $(POWER_TOP_ENV) POWER_PHASE=$(1) POWER_VCD=$(2)/$(1).vcd POWER_REPORT=$(2)/top_$(1).txt \
	  $(POWER_OPENROAD) flow/check/power.tcl > $(2)/top_$(1).log 2>&1 & top=$$!; \
	wait $$partition; partition_status=$$?; wait $$top; top_status=$$?; \
	test $$partition_status -eq 0 || tail -n 20 $(2)/partition_$(1).log; \
	test $$top_status -eq 0 || tail -n 20 $(2)/top_$(1).log; \
	test $$partition_status -eq 0 -a $$top_status -eq 0

POWER_JUDGE = POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) tclsh flow/check/power_judge.tcl

.PHONY: power-idle power-idle-bad

power-idle:
	@mkdir -p $(POWER_DIR)
	@rm -rf $(POWER_DIR)/*.txt $(POWER_DIR)/*.vcd $(POWER_DIR)/*.log $(POWER_DIR)/test_mode $(POWER_DIR)/no_changes
	@start=$$(date +%s); \
	env POWER_DIR=$(POWER_DIR) POWER_TOP_DB=$(POWER_TOP_DB) POWER_PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) \
	  $(POWER_OPENROAD) flow/check/power_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 || { tail -n 20 $(POWER_DIR)/netlist.log; exit 1; }; \
	tail -n 1 $(POWER_DIR)/netlist.log; \
	iverilog -g2012 -DFUNCTIONAL -s lpd_power_tb -s lpd_power_fill -o $(POWER_DIR)/power.vvp $(POWER_MODELS) \
	  $(POWER_PARTITION_NETLIST) $(POWER_DIR)/lpd_top.v $(POWER_DIR)/memory_fill.v tests/power/lpd_power_tb.sv \
	  > $(POWER_DIR)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(POWER_DIR)/compile.log | tail -n 20; exit 1; }; \
	echo "simulating the idle and the load window, $(POWER_WINDOW) cycles each"; \
	sh flow/check/power_sim.sh $(POWER_DIR)/power.vvp idle $(POWER_DIR)/idle +idle_cycles=$(POWER_WINDOW) & idle=$$!; \
	sh flow/check/power_sim.sh $(POWER_DIR)/power.vvp load $(POWER_DIR)/load +load_cycles=$(POWER_WINDOW) & load=$$!; \
	wait $$idle; idle_status=$$?; wait $$load; load_status=$$?; \
	test $$idle_status -eq 0 -a $$load_status -eq 0 || exit 1; \
	echo "simulated in $$(( $$(date +%s) - start )) s"; \
	$(call power_sessions,idle,$(POWER_DIR)) || exit 1; \
	$(call power_sessions,load,$(POWER_DIR)) || exit 1; \
	$(POWER_JUDGE) $(POWER_DIR)/partition_idle.txt $(POWER_DIR)/top_idle.txt $(POWER_DIR)/partition_load.txt $(POWER_DIR)/top_load.txt \
	  > $(POWER_DIR)/power_idle.txt; status=$$?; \
	cat $(POWER_DIR)/power_idle.txt; \
	echo "power-idle took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The same check must fail when the idle phase holds test_mode high, which opens every clock gate, and when
# the top's idle session reads a dump without value changes, so that no pin is annotated. Both take the other
# reports of the last power-idle run.
power-idle-bad:
	@test -f $(POWER_DIR)/power.vvp -a -f $(POWER_DIR)/idle.vcd -a -f $(POWER_DIR)/partition_idle.txt \
	  -a -f $(POWER_DIR)/partition_load.txt -a -f $(POWER_DIR)/top_load.txt || { echo "run make power-idle first"; exit 1; }
	@mkdir -p $(POWER_DIR)/test_mode $(POWER_DIR)/no_changes
	@sh flow/check/power_sim.sh $(POWER_DIR)/power.vvp idle $(POWER_DIR)/test_mode/idle +idle_cycles=$(POWER_WINDOW) +idle_test_mode=1
	@$(call power_sessions,idle,$(POWER_DIR)/test_mode)
	@! $(POWER_JUDGE) $(POWER_DIR)/test_mode/partition_idle.txt $(POWER_DIR)/test_mode/top_idle.txt \
	  $(POWER_DIR)/partition_load.txt $(POWER_DIR)/top_load.txt > $(POWER_DIR)/test_mode/power_idle.txt
	@cat $(POWER_DIR)/test_mode/power_idle.txt
	@grep -q "^FAIL  power_idle_pct" $(POWER_DIR)/test_mode/power_idle.txt
	@sed '/^\$$enddefinitions/q' $(POWER_DIR)/idle.vcd > $(POWER_DIR)/no_changes/idle.vcd
	@env $(POWER_TOP_ENV) POWER_PHASE=idle POWER_VCD=$(POWER_DIR)/no_changes/idle.vcd \
	  POWER_REPORT=$(POWER_DIR)/no_changes/top_idle.txt $(POWER_OPENROAD) flow/check/power.tcl > $(POWER_DIR)/no_changes/top_idle.log 2>&1
	@! $(POWER_JUDGE) $(POWER_DIR)/partition_idle.txt $(POWER_DIR)/no_changes/top_idle.txt \
	  $(POWER_DIR)/partition_load.txt $(POWER_DIR)/top_load.txt > $(POWER_DIR)/no_changes/power_idle.txt
	@cat $(POWER_DIR)/no_changes/power_idle.txt
	@grep -q "^FAIL  annotation" $(POWER_DIR)/no_changes/power_idle.txt
	@echo "power-idle-bad: both faults failed the check"
