# FIGURES FOR CHIP INTEGRATION
# Every figure of the integration notes, read from one build folder. Nothing is rebuilt. FIGURES_BUILD may
# name the build folder of another clone, for example that of a release.
FIGURES_BUILD ?= build
FIGURES_CORRELATION_BUILD ?= $(FIGURES_BUILD)
FIGURES_DIR ?= build/integration_figures
FIGURES_SDC ?= $(TOP_SDC)
FIGURES_SHIFT_SDC ?= flow/sdc/lpd_top.shift.sdc
FIGURES_TIMEOUT ?= 1800
FIGURES_OPENROAD = timeout $(FIGURES_TIMEOUT) openroad -no_init -threads 4 -exit

# The kit's views of the top's cells and SRAMs, and the partition's abstract views of the build read
FIGURES_PARTITION_VIEW = $(FIGURES_BUILD)/lpd_partition/abstract/lpd_partition
FIGURES_ENV = FIGURES_BUILD=$(FIGURES_BUILD) FIGURES_DIR=$(FIGURES_DIR) FIGURES_SDC=$(FIGURES_SDC) \
	SLOW_LIBS="$(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(TOP_MACROS)) $(FIGURES_PARTITION_VIEW)_slow.lib" \
	TYP_LIBS="$(STDCELL_TYP_LIB) $(call sram_typ_lib,$(TOP_MACROS)) $(FIGURES_PARTITION_VIEW)_typ.lib" \
	FAST_LIBS="$(STDCELL_FAST_LIB) $(call sram_fast_lib,$(TOP_MACROS)) $(FIGURES_PARTITION_VIEW)_fast.lib"

.PHONY: integration-figures integration-figures-bad

# One OpenROAD session reads the layout, and one each corner times it. Every session runs, and the
# figures of one that fails print as MISSING after all the others.
integration-figures:
	@mkdir -p $(FIGURES_DIR)
	@rm -f $(FIGURES_DIR)/*.txt $(FIGURES_DIR)/*.log $(FIGURES_DIR)/*.status $(FIGURES_DIR)/*.sdc
	@for step in layout slow typ fast; do \
	  echo "session $$step, log $(FIGURES_DIR)/$$step.log"; \
	  env $(FIGURES_ENV) FIGURES_STEP=$$step FIGURES_OUT=$(FIGURES_DIR)/$$step.txt \
	    $(FIGURES_OPENROAD) flow/check/integration_figures.tcl > $(FIGURES_DIR)/$$step.log 2>&1; \
	  echo $$? > $(FIGURES_DIR)/$$step.status; \
	done
	@$(PYTHON_EXE) flow/check/integration_figures.py --build $(FIGURES_BUILD) --sessions $(FIGURES_DIR) \
	  --sdc $(FIGURES_SDC) --shift-sdc $(FIGURES_SHIFT_SDC) --correlation-build $(FIGURES_CORRELATION_BUILD) \
	  > $(FIGURES_DIR)/figures.txt 2>&1; \
	  status=$$?; cat $(FIGURES_DIR)/figures.txt; exit $$status

# The target must fail on a copy of the build folder, made of links, that lacks the top's fast-corner SPEF
# and holds a chains file with a line that is no flop count. Both figures must print as MISSING, and the
# figures of the layout still print.
FIGURES_BAD_BUILD = $(FIGURES_DIR)/bad/build

integration-figures-bad:
	@rm -rf $(FIGURES_DIR)/bad
	@mkdir -p $(FIGURES_BAD_BUILD)/lpd_top $(FIGURES_BAD_BUILD)/sim
	@source=$$(cd $(FIGURES_BUILD) && pwd); \
	for entry in $$source/*; do \
	  case $${entry##*/} in lpd_top|sim) ;; *) ln -s $$entry $(FIGURES_BAD_BUILD)/ ;; esac; \
	done; \
	for entry in $$source/lpd_top/*; do \
	  test $${entry##*/} = 6_final_fast.spef || ln -s $$entry $(FIGURES_BAD_BUILD)/lpd_top/; \
	done; \
	for entry in $$source/sim/*; do ln -s $$entry $(FIGURES_BAD_BUILD)/sim/; done; \
	rm $(FIGURES_BAD_BUILD)/sim/scan_top.chains; \
	sed '3s/.*/1373 flops/' $$source/sim/scan_top.chains > $(FIGURES_BAD_BUILD)/sim/scan_top.chains
	! $(MAKE) --no-print-directory integration-figures FIGURES_BUILD=$(FIGURES_BAD_BUILD) FIGURES_DIR=$(FIGURES_DIR)/bad \
	  > $(FIGURES_DIR)/bad.log 2>&1
	@grep -E "MISSING|^FAIL" $(FIGURES_DIR)/bad.log
	grep -q "^clock_latency_clk_fast .*MISSING: cannot read .*/6_final_fast.spef" $(FIGURES_DIR)/bad.log
	grep -q "^scan_chains .*MISSING: .*a line is not a flop count" $(FIGURES_DIR)/bad.log
	grep -q "^clock_latency_clk_slow  *[0-9]" $(FIGURES_DIR)/bad.log
	grep -q "^die_size  *[0-9]" $(FIGURES_DIR)/bad.log
	grep -q "^FAIL  integration figures" $(FIGURES_DIR)/bad.log
	@echo "integration-figures-bad: both faults failed the target"
