# DERIVATIVE AT DEPTH 4
# The derivative is the released block with two candidate macros a partition. Its sources are a copy of
# the project's files with the derivative's patch. It builds with the same stages, called again
# with its own sources, depth, scripts, technology set-up and folders, so that neither product
# overwrites the other's databases or reports.
DEPTH4_PATCH = derivative/depth4.patch
DEPTH4_DIR = build/depth4
DEPTH4_SRC = $(DEPTH4_DIR)/src
DEPTH4_COPIED = rtl model tb tests/xprop tests/formal designs flow signoff
DEPTH4_PARTITION_DIR = build/lpd_partition_depth4
DEPTH4_TOP_DIR = build/lpd_top_depth4
DEPTH4_VIEW = $(DEPTH4_DIR)/view

# The derivative builds at 7 threads, beside the released block at 8 in make signoff, and its stages
# repeat exactly only at a fixed count.
DEPTH4_CORES = 7

# The candidate macros' leads fell by 0.03 to 0.04 ns from the tree's estimate to the flat timing of the
# first build (0.332 and 0.341 ns to 0.296 and 0.300 ns), so the tree aims 0.04 ns higher than at depth 6.
DEPTH4_SRAM_LEAD = 0.34 0.46

# The technology set-up is the one that make handoff writes for the next block, taken as it is.
DEPTH4_PLATFORM = build/handoff/platform

DEPTH4_VARS = NUM_CORES=$(DEPTH4_CORES) CANDIDATE_DEPTH=4 SOURCE_ROOT=$(DEPTH4_SRC) PLATFORM_FROM=$(DEPTH4_PLATFORM) TECH_DIR=$(DEPTH4_DIR)/tech \
	TOP_DIR=$(DEPTH4_TOP_DIR) CHECKS_OUT=build/checks_depth4 SIM_DIR=build/sim_depth4 PROOFS_DIR=build/proofs_depth4 \
	BENCH_DIR=build/bench_seeds_depth4 BENCH_JSON=$(DEPTH4_DIR)/lpd_top.json HANDOFF_DIR=build/handoff_depth4 \
	FLOORPLAN_PARTITION_TCL=flow/scripts/floorplan_partition_depth4.tcl BANDS_TCL=flow/scripts/bands_depth4.tcl \
	SPARES_TCL=flow/scripts/spares.tcl SRAM_LEAD="$(DEPTH4_SRAM_LEAD)" \
	EARLY_PARTITION=$(DEPTH4_PARTITION_DIR)/3_place.odb EARLY_TOP=$(DEPTH4_TOP_DIR)/1_synth.v \
	SIGNOFF_PARTITION=signoff/lpd_partition_depth4.toml SIGNOFF_TOP=signoff/lpd_top_depth4.toml \
	HANDOFF_TOP_DIR=$(DEPTH4_TOP_DIR) HANDOFF_TOP_TARGET=final-top XPROP_TB=$(DEPTH4_SRC)/tests/xprop/xprop_tb.sv \
	FLAT_DIR=build/flat_depth4 UTIL_DIR=build/util_depth4 PIN_SIDES_DIR=build/pin_sides_depth4 \
	GDSCHECK_DIR=build/gdscheck_depth4 TOPCELL=lpd_top DRC_EXTRA_DIR=build/drc_extra_depth4 POWER_DIR=build/power_depth4 \
	CORRELATION_DIR=build/correlation_depth4 SPARES_DIR=build/spares_depth4 FIGURES_DIR=build/integration_figures_depth4 FIGURES_BUILD=$(DEPTH4_VIEW)

.PHONY: depth4-copy

# The copy is made afresh each time; the stages judge it by content.
depth4-copy:
	@rm -rf $(DEPTH4_SRC)
	@mkdir -p $(DEPTH4_SRC)/build $(DEPTH4_SRC)/tests
	@cp -r $(filter-out tests/%,$(DEPTH4_COPIED)) $(DEPTH4_SRC)/
	@cp -r $(filter tests/%,$(DEPTH4_COPIED)) $(DEPTH4_SRC)/tests/
	@ln -s $(CURDIR)/$(DEPTH4_DIR)/tech $(DEPTH4_SRC)/build/tech
	@patch -s -p1 -d $(DEPTH4_SRC) < $(DEPTH4_PATCH)
	@for design in lpd_partition lpd_top; do \
	  $(PYTHON_EXE) flow/scripts/eco_design.py designs/$$design.json $(DEPTH4_SRC) $(DEPTH4_DIR)/$$design.json || exit 1; \
	done
	@echo "depth4-copy: $(DEPTH4_PATCH) applied to $(DEPTH4_SRC)"

# A target of the project for the derivative: make depth4-place-partition, make depth4-final-top, and so on.
# The release, CI and the targets that already name a product are refused, since they would build both
# products in one folder.
DEPTH4_REFUSED = signoff ci signoff-depth6 signoff-depth4 depth4-%
depth4-%:
	@if [ -n "$(filter $(DEPTH4_REFUSED),$*)" ]; then echo "depth4-$*: not a target for the derivative alone"; exit 1; fi
	@$(MAKE) --no-print-directory depth4-copy
	@$(MAKE) --no-print-directory $* $(DEPTH4_VARS)

# A build folder as the own checks and the integration figures expect it, with the derivative's folders
# under the released names
DEPTH4_VIEW_NAMES = lpd_partition lpd_top checks sim flat util pin_sides gdscheck power correlation handoff \
	integration_figures

.PHONY: depth4-view

depth4-view:
	@rm -rf $(DEPTH4_VIEW)
	@mkdir -p $(DEPTH4_VIEW)/signoff
	@for name in $(DEPTH4_VIEW_NAMES); do ln -s $(CURDIR)/build/$${name}_depth4 $(DEPTH4_VIEW)/$$name; done
	@for name in lpd_partition lpd_top; do ln -s $(CURDIR)/build/signoff/$${name}_depth4 $(DEPTH4_VIEW)/signoff/$$name; done
	@ln -s $(CURDIR)/$(DEPTH4_DIR)/tech $(DEPTH4_VIEW)/tech
	@ls $(DEPTH4_VIEW) $(DEPTH4_VIEW)/signoff
