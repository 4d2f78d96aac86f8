# GDS CHECKS

GDSCHECK_DIR = build/gdscheck
GDS ?= $(TOP_DIR)/6_final.gds
# The design's folder is named after its top cell
TOPCELL ?= $(notdir $(patsubst %/,%,$(dir $(GDS))))
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(GDSCHECK_DIR)/antenna_strict.drc
ANTENNA_TIMEOUT ?= 5400

.PHONY: tm2-spacing tm2-spacing-cases antenna-strict antenna-strict-cases

# TOPMETAL2 SPACING
tm2-spacing:
	@mkdir -p $(GDSCHECK_DIR)
	@$(PYTHON_EXE) flow/check/tm2_spacing.py $(GDS) --top $(TOPCELL) > $(GDSCHECK_DIR)/tm2_spacing.$(TOPCELL).txt 2>&1; \
	status=$$?; cat $(GDSCHECK_DIR)/tm2_spacing.$(TOPCELL).txt; exit $$status

# Each case must end with its exit code (0 pass, 1 violation, 2 not judged) and print its line
tm2-spacing-cases:
	@$(PYTHON_EXE) tests/cases/tm2_cases.py $(GDSCHECK_DIR)/tm2_cases
	@printf '%s\n' \
	  "tm2_wide_spaced 0 tm2_min_spacing_um 6.000" \
	  "tm2_wide_short_run 0 tm2_violations 0" \
	  "tm2_narrow_close 0 tm2_wide_lines 0" \
	  "tm2_run_50 0 tm2_violations 0" \
	  "tm2_wide_close 1 tm2_violations 1" \
	  "tm2_wide_narrow_close 1 tm2_violations 1" \
	  "tm2_empty 2 FAIL  tm2_spacing: no TopMetal2" \
	  "tm2_unreadable 2 FAIL  tm2_spacing: cannot read" | \
	{ failed=0; \
	while read -r name expected text; do \
	    log=$(GDSCHECK_DIR)/tm2_cases/$$name.txt; \
	    $(PYTHON_EXE) flow/check/tm2_spacing.py $(GDSCHECK_DIR)/tm2_cases/$$name.gds > $$log 2>&1; status=$$?; \
	    if [ $$status -eq $$expected ] && grep -qF "$$text" $$log; then \
	        echo "PASS  $$name: exit $$status, $$(grep -F "$$text" $$log)"; \
	    else \
	        echo "FAIL  $$name: exit $$status, expected $$expected and '$$text'"; cat $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0; }

# STRICT ANTENNA DECK
# The top takes over half an hour
antenna-strict:
	@mkdir -p $(GDSCHECK_DIR)
	@sh flow/check/antenna_strict.sh $(ANTENNA_DECK_DIR) $(ANTENNA_DECK)
	@test -f $(GDS) || { echo "FAIL  antenna: no $(GDS)"; exit 1; }
	@rm -f $(GDSCHECK_DIR)/antenna.$(TOPCELL).lyrdb
	@start=$$(date +%s); \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $(GDS)) -rd topcell=$(TOPCELL) \
	  -rd report=$(abspath $(GDSCHECK_DIR)/antenna.$(TOPCELL).lyrdb) -rd threads=$(NUM_CORES) \
	  > $(GDSCHECK_DIR)/antenna.$(TOPCELL).log 2>&1; \
	status=$$?; echo "klayout exit $$status after $$(( $$(date +%s) - start )) s, log $(GDSCHECK_DIR)/antenna.$(TOPCELL).log"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(GDSCHECK_DIR)/antenna.$(TOPCELL).log; exit 1; fi
	@$(PYTHON_EXE) flow/check/antenna_report.py $(GDSCHECK_DIR)/antenna.$(TOPCELL).lyrdb

# A long Metal1 wire on a kit inverter's input must fail, also with a diode that only Metal2 reaches. A
# diode on Metal1, or a ratio of 210, must pass.
ANTENNA_CASES = antenna_long_wire:1 antenna_diode_above:1 antenna_diode:0 antenna_tolerated:0
antenna-strict-cases:
	@$(PYTHON_EXE) tests/cases/antenna_cases.py $(KIT_DIR)/gds/sg13g2_stdcell.gds $(GDSCHECK_DIR)/antenna_cases
	@failed=0; \
	for case in $(ANTENNA_CASES); do \
	    name=$${case%:*}; expected=$${case#*:}; \
	    $(MAKE) --no-print-directory antenna-strict GDS=$(GDSCHECK_DIR)/antenna_cases/$$name.gds TOPCELL=$$name \
	      > $(GDSCHECK_DIR)/antenna_cases/$$name.txt 2>&1; \
	    status=$$?; [ $$status -eq 0 ] || status=1; \
	    if [ $$status -eq $$expected ] && grep -q "^antenna_violations" $(GDSCHECK_DIR)/antenna_cases/$$name.txt; then \
	        echo "PASS  $$name: $$(grep -E '^(PASS|FAIL)  antenna' $(GDSCHECK_DIR)/antenna_cases/$$name.txt)"; \
	    else \
	        echo "FAIL  $$name: make exit $$status, expected $$expected"; cat $(GDSCHECK_DIR)/antenna_cases/$$name.txt; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# THE KIT'S EXTRA DRC RULES ON THE TOP
# The signed-off configuration leaves the kit's extra rules out at the top, as the release does over
# 10,000 cells. This target runs sign-off's DRC check once with them, in a folder of its own, from copies
# of the top's configuration and of its common part in which only that setting is turned on. On the first
# pass's top it took 6,341 s, on Release 1.1's 2,052 s. It stays out of make signoff and out of CI.
DRC_EXTRA_DIR ?= build/drc_extra
DRC_EXTRA_CONFIG ?= signoff/lpd_top.toml
.PHONY: drc-extra-top
drc-extra-top:
	@mkdir -p $(DRC_EXTRA_DIR)
	@sed 's/^extra_rules = false$$/extra_rules = true/' signoff/lpd_top.common.toml > $(DRC_EXTRA_DIR)/lpd_top.common.toml
	@test "$$(diff signoff/lpd_top.common.toml $(DRC_EXTRA_DIR)/lpd_top.common.toml | grep -c '^[<>]')" -eq 2 \
	  || { echo "drc-extra-top: the common configuration's extra_rules line was not found"; exit 1; }
	@sed 's|"signoff/lpd_top.common.toml"|"$(DRC_EXTRA_DIR)/lpd_top.common.toml"|' $(DRC_EXTRA_CONFIG) > $(DRC_EXTRA_DIR)/config.toml
	@test "$$(diff $(DRC_EXTRA_CONFIG) $(DRC_EXTRA_DIR)/config.toml | grep -c '^[<>]')" -eq 2 \
	  || { echo "drc-extra-top: the include of the common configuration was not found in $(DRC_EXTRA_CONFIG)"; exit 1; }
	$(SIGNOFF) run $(DRC_EXTRA_DIR)/config.toml --only drc --out $(DRC_EXTRA_DIR)/run
