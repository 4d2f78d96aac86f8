# FLAT TIMING AND CLOCK TREE
# Both levels' netlists linked into one design, timed with the kit's cell and SRAM Liberty, never the
# partition's abstract. The views of a sign-off run can stand in for our own, for example
# FLAT_TOP_NETLIST=build/signoff/lpd_top/layout/final.v with FLAT_TOP_SPEF_slow and FLAT_TOP_SPEF_fast set
# to its parasitics/CORNER.spef, and the same for the partition.

FLAT_DIR ?= build/flat
FLAT_STA ?= sta -no_init -threads 2 -exit
FLAT_MODES ?= func shift
FLAT_CLOCK_MODES ?= func
FLAT_CORNERS ?= slow fast

FLAT_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
FLAT_PARTITION_NETLIST ?= $(PARTITION_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
FLAT_PARTITION_SPEF ?= $(PARTITION_DIR)/6_final.spef

# Our own extraction gives each timing corner its SPEF, the kit's nominal capacitance 12 % up at the slow
# corner and 12 % down at the fast corner. Setting FLAT_TOP_SPEF or FLAT_PARTITION_SPEF reads one file at both.
FLAT_TOP_SPEF_slow ?= $(if $(filter command line,$(origin FLAT_TOP_SPEF)),$(FLAT_TOP_SPEF),$(TOP_DIR)/6_final_slow.spef)
FLAT_TOP_SPEF_fast ?= $(if $(filter command line,$(origin FLAT_TOP_SPEF)),$(FLAT_TOP_SPEF),$(TOP_DIR)/6_final_fast.spef)
FLAT_PARTITION_SPEF_slow ?= $(if $(filter command line,$(origin FLAT_PARTITION_SPEF)),$(FLAT_PARTITION_SPEF),$(PARTITION_DIR)/6_final_slow.spef)
FLAT_PARTITION_SPEF_fast ?= $(if $(filter command line,$(origin FLAT_PARTITION_SPEF)),$(FLAT_PARTITION_SPEF),$(PARTITION_DIR)/6_final_fast.spef)

FLAT_SDC_func ?= flow/sdc/lpd_top.func.sdc
FLAT_SDC_shift ?= flow/sdc/lpd_top.shift.sdc

FLAT_MACROS = $(PARTITION_MACROS) $(TOP_MACROS)
FLAT_LIBS_slow = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(FLAT_MACROS))
FLAT_LIBS_fast = $(STDCELL_FAST_LIB) $(call sram_fast_lib,$(FLAT_MACROS))

# One session for each mode and corner, with only that corner's Liberty loaded. Every session runs, and
# one that fails or ends without its verdict line fails the target.
flat_session = start=$$(date +%s); \
	if env FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(FLAT_LIBS_$(3))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(3)) FLAT_SDC=$(FLAT_SDC_$(2)) \
	  FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2)_$(3).txt $(FLAT_STA) flow/check/flat_$(1).tcl > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	  && grep -q "^PASS  flat $(1) $(2) $(3)$$" $(FLAT_DIR)/$(1)_$(2)_$(3).txt; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; failed=$$((failed + 1)); \
	fi; \
	if [ -f $(FLAT_DIR)/$(1)_$(2)_$(3).txt ]; then cat $(FLAT_DIR)/$(1)_$(2)_$(3).txt; else tail -n 20 $(FLAT_DIR)/$(1)_$(2)_$(3).log; fi; \
	echo "$$verdict flat $(1) $(2) $(3) ($$(( $$(date +%s) - start )) s, log $(FLAT_DIR)/$(1)_$(2)_$(3).log)"; \
	echo;

.PHONY: flat-timing flat-clock flat-top-views flat-top-estimated flat-timing-bad flat-clock-bad

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/timing_*.txt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,timing,$(mode),$(corner)))) \
	test $$failed -eq 0

flat-clock:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/clock_*.txt
	@failed=0; \
	$(foreach mode,$(FLAT_CLOCK_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,clock,$(mode),$(corner)))) \
	test $$failed -eq 0

# TOP BEFORE ROUTING
# The top's netlist and its wires estimated from placement, written from a database that is not yet
# routed. The flat targets then read them with FLAT_TOP_NETLIST and FLAT_TOP_SPEF.
FLAT_TOP_DB ?= $(TOP_DIR)/4_cts.odb
FLAT_TOP_LIBS = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(TOP_MACROS)) $(ABSTRACT_DIR)/lpd_partition_slow.lib

flat-top-views:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/lpd_top.4_cts.v $(FLAT_DIR)/lpd_top.estimated.spef
	env FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_OUT=$(FLAT_DIR) TECH=$(TECH_DIR) FLAT_LIBS="$(FLAT_TOP_LIBS)" \
	  openroad -no_init -threads 2 -exit flow/check/flat_top_views.tcl > $(FLAT_DIR)/top_views.log 2>&1
	@grep -E "^(\[ERROR|\[WARNING|Error|Warning)" $(FLAT_DIR)/top_views.log || true
	@ls -l $(FLAT_DIR)/lpd_top.4_cts.v $(FLAT_DIR)/lpd_top.estimated.spef

flat-top-estimated:
	$(MAKE) --no-print-directory flat-timing flat-clock FLAT_TOP_NETLIST=$(FLAT_DIR)/lpd_top.4_cts.v \
	  FLAT_TOP_SPEF=$(FLAT_DIR)/lpd_top.estimated.spef

# BAD INPUTS
# Setup must fail with the core clock tightened to 4 ns, and a partition SPEF that does not exist must fail
# the run, not be skipped
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad
	! $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)/bad FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SDC_func=tests/cases/flat_tight_clock.sdc
	grep -q "^FAIL  flat timing func slow: setup slack -" $(FLAT_DIR)/bad/timing_func_slow.txt
	! $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)/bad FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_PARTITION_SPEF=tests/cases/flat_missing_partition.spef
	grep -q "^FAIL  flat timing func slow: cannot read tests/cases/flat_missing_partition.spef" $(FLAT_DIR)/bad/timing_func_slow.txt

# Skew must fail with the clock buffers of one partition slowed
flat-clock-bad:
	@mkdir -p $(FLAT_DIR)/bad
	! $(MAKE) --no-print-directory flat-clock FLAT_DIR=$(FLAT_DIR)/bad FLAT_CORNERS=slow \
	  FLAT_SDC_func=tests/cases/flat_late_partition_clock.sdc
	grep -q "^FAIL  flat clock func slow: clk skew" $(FLAT_DIR)/bad/clock_func_slow.txt
