# SIGN-OFF CHECKS

SIGNOFF ?= signoff
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4
CHECKS_OUT ?= build/checks

# Coverage and mutants run with the bench checks; make ci CI_MUTANTS=0 leaves mutants out while working
CI_MUTANTS ?= 1
comma := ,
BENCH_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# Early checks read the placed partition and the synthesized top
EARLY_PARTITION ?= build/lpd_partition/3_place.odb
EARLY_TOP ?= build/lpd_top/1_synth.v

SIGNOFF_PARTITION ?= signoff/lpd_partition.toml
SIGNOFF_TOP ?= signoff/lpd_top.toml

.PHONY: lock bench bench-partition bench-top early-partition early-top signoff-partition signoff-top targets targets-bad ci-synth-top ci \
	supply-overlap-bad tech-rc-bad

lock:
	$(SIGNOFF) lock

bench: bench-partition bench-top

bench-partition:
	$(SIGNOFF) run $(SIGNOFF_PARTITION) --only $(BENCH_CHECKS) --out $(CHECKS_OUT)/lpd_partition.bench

bench-top:
	$(SIGNOFF) run $(SIGNOFF_TOP) --only $(BENCH_CHECKS) --out $(CHECKS_OUT)/lpd_top.bench

early-partition:
	$(SIGNOFF) run $(SIGNOFF_PARTITION) --early $(EARLY_PARTITION)

early-top:
	$(SIGNOFF) run $(SIGNOFF_TOP) --early $(EARLY_TOP)

signoff-partition:
	$(SIGNOFF) run $(SIGNOFF_PARTITION)

signoff-top:
	$(SIGNOFF) run $(SIGNOFF_TOP)

targets:
	TARGETS_ODB=$(PARTITION_DIR)/3_place.odb $(CHECK_OPENROAD) flow/check/targets.tcl

# The same check must fail on a copy of the placed partition with a turned macro, no blockage between the
# macros' backs and a photon pin on the north edge
targets-bad:
	CASE_SOURCE=$(PARTITION_DIR)/3_place.odb CASE_OUTPUT=$(CHECKS_OUT)/targets_bad_floorplan.odb $(CHECK_OPENROAD) tests/cases/targets_bad_floorplan.tcl
	! TARGETS_ODB=$(CHECKS_OUT)/targets_bad_floorplan.odb $(CHECK_OPENROAD) flow/check/targets.tcl \
	    > $(CHECKS_OUT)/targets_bad.log 2>&1
	cat $(CHECKS_OUT)/targets_bad.log
	grep -q "^FAIL  macro_orientation" $(CHECKS_OUT)/targets_bad.log
	grep -q "^FAIL  macro_gap" $(CHECKS_OUT)/targets_bad.log
	grep -q "^FAIL  pin_sides: .*photon_valid not south" $(CHECKS_OUT)/targets_bad.log

# CI

# The top is synthesized on partition views written from the clock-tree database, so that CI does not
# wait for the partition's detailed routing.
ci-synth-top:
	$(MAKE) --no-print-directory synth-top VIEW_SOURCE=4_cts

# CI runs its steps in lanes side by side, since one after the other they took 1,320 to 1,410 s against
# the 20-minute aim: the benches on the RTL, the flow, and the derivative at depth 4.
# Every step that reads a patched copy rebuilds it, so the steps of one copy stand in one lane. The
# derivative's lane starts with its benches, so that the flow lane has built the technology set-up that
# its placement takes. Within a lane each step runs to its
# end, so that one failure does not hide the next. A lane that leaves a step without a verdict fails.
CI_LANE_BENCH ?= lock tech-rc-bad bench-partition bench-top bench-seeds
CI_LANE_FLOW ?= ci-place supply-overlap-bad early-partition targets targets-bad ci-synth-top early-top
CI_LANE_DEPTH4 ?= depth4-lock depth4-bench-partition depth4-bench-top depth4-ci-place depth4-early-partition depth4-targets \
	depth4-targets-bad
CI_STEPS = $(CI_LANE_BENCH) $(CI_LANE_FLOW) $(CI_LANE_DEPTH4)
ci:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/ci.lane-*
	@begin=$$(date +%s); \
	lane() { name=$$1; shift; : > $(CHECKS_OUT)/ci.lane-$$name.txt; : > $(CHECKS_OUT)/ci.lane-$$name.verdicts; \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CHECKS_OUT)/ci.$$step.log 2>&1; then \
	        verdict=PASS; lines=6; \
	    else \
	        verdict=FAIL; lines=40; \
	    fi; \
	    { tail -n $$lines $(CHECKS_OUT)/ci.$$step.log; \
	      echo "$$verdict $$step ($$(( $$(date +%s) - start )) s, $$name lane, log $(CHECKS_OUT)/ci.$$step.log)"; echo; \
	    } >> $(CHECKS_OUT)/ci.lane-$$name.txt; \
	    echo "$$verdict $$step" >> $(CHECKS_OUT)/ci.lane-$$name.verdicts; \
	  done; }; \
	lane bench $(CI_LANE_BENCH) & lane flow $(CI_LANE_FLOW) & lane depth4 $(CI_LANE_DEPTH4) & wait; \
	cat $(CHECKS_OUT)/ci.lane-bench.txt $(CHECKS_OUT)/ci.lane-flow.txt $(CHECKS_OUT)/ci.lane-depth4.txt; \
	echo "ci took $$(( $$(date +%s) - begin )) s"; \
	passed=$$(cat $(CHECKS_OUT)/ci.lane-*.verdicts | grep -c '^PASS '); \
	failed=$$(cat $(CHECKS_OUT)/ci.lane-*.verdicts | grep -c '^FAIL '); \
	missing=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	if [ $$missing -ne 0 ]; then echo "FAIL ci: $$missing of $(words $(CI_STEPS)) steps left no verdict"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$missing -eq 0

# The supply overlap check of the power grid stage must fail on the partition's grid with a VSS patch on
# a VDD via stack
supply-overlap-bad:
	@mkdir -p $(CHECKS_OUT)
	! CASE_ODB=build/lpd_partition/2_pdn.odb $(CHECK_OPENROAD) tests/cases/supply_overlap_bad.tcl \
	    > $(CHECKS_OUT)/supply_overlap_bad.log 2>&1
	@cat $(CHECKS_OUT)/supply_overlap_bad.log | tail -4
	grep -q "supply overlap: VDD touches VSS" $(CHECKS_OUT)/supply_overlap_bad.log

# The technology set-up must refuse a layer RC table below the kit's values.
tech-rc-bad:
	@mkdir -p $(CHECKS_OUT)
	! $(PYTHON_EXE) flow/tech/generate.py $(CHECKS_OUT)/tech_rc_bad --fit tests/cases/layer_rc_below_kit.tsv \
	    > $(CHECKS_OUT)/tech_rc_bad.log 2>&1
	@cat $(CHECKS_OUT)/tech_rc_bad.log
	grep -q "loosens the kit's RC on Metal2" $(CHECKS_OUT)/tech_rc_bad.log
