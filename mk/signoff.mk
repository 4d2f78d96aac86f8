# FULL BUILD AND SIGN-OFF
# Builds every level to GDS with its hand-off views, runs signoff on each level, the partition first since
# the top's levels check reads its verdict, and then the project's own checks. Every step runs to its end
# and the summary lists each verdict. It takes hours and stays out of CI.
SIGNOFF_RECORD ?= --record

# The frozen top and the ECO's top are both signed off. The own checks read the ECO's top, which is the
# one handed off, except correlation: the ECO has no estimate stage, so the frozen build's stands for it.
SIGNOFF_BUILD_STEPS = handoff eco-view
SIGNOFF_RUN_STEPS = signoff-run-partition signoff-run-top signoff-run-eco
SIGNOFF_OWN_STEPS = scan-sim-partition scan-sim-top xprop-top flat-timing flat-clock util-partition util-top \
	power-idle tm2-spacing antenna-strict pin-sides-top
SIGNOFF_FROZEN_STEPS = correlation-partition correlation-top clock-shift-top
# The integration figures read what every step above wrote, so they come last. In Release 1.4 they ran
# before the correlation, through an ECO view linked before the scan simulations had written build/sim,
# and six figures were missing.
SIGNOFF_LAST_STEPS = integration-figures-eco
SIGNOFF_ECO_VARS = TOP_DIR=$(ECO_TOP_DIR) XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv FIGURES_BUILD=$(ECO_VIEW) \
	FIGURES_CORRELATION_BUILD=build

.PHONY: signoff signoff-build signoff-run-partition signoff-run-top integration-figures-eco

signoff-build:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_STEPS)

signoff-run-partition:
	$(SIGNOFF) run $(SIGNOFF_PARTITION) $(SIGNOFF_RECORD)

signoff-run-top:
	$(SIGNOFF) run $(SIGNOFF_TOP) $(SIGNOFF_RECORD)

# The ECO's view of the build links each folder of build/ as it stands, so it is linked again here, after
# the own checks and the correlation have written theirs.
integration-figures-eco:
	$(MAKE) --no-print-directory eco-view
	$(MAKE) --no-print-directory integration-figures $(SIGNOFF_ECO_VARS)

# A release builds and checks exactly one commit: the tree must be clean at the start and still at the
# same commit, clean, after the last check. The commit is written beside the verdicts. Only the figures
# that signoff run --record appends to runs/signoff.csv may change.
signoff_commit = { git rev-parse HEAD 2>/dev/null && test -z "$$(git status --porcelain -- . ':!runs/signoff.csv' 2>/dev/null)"; }

signoff:
	@mkdir -p $(CHECKS_OUT)
	@$(signoff_commit) > $(CHECKS_OUT)/signoff.commit || \
	  { echo "FAIL signoff: the checkout is not one clean commit"; git status --short | head; exit 1; }
	@echo "signoff: building and checking commit $$(cat $(CHECKS_OUT)/signoff.commit)"
	@$(MAKE) --no-print-directory signoff-build || { echo "FAIL signoff-build"; exit 1; }
	@passed=0; failed=0; verdicts=""; \
	for step in $(SIGNOFF_RUN_STEPS) $(SIGNOFF_OWN_STEPS) $(SIGNOFF_FROZEN_STEPS) $(SIGNOFF_LAST_STEPS); do \
	    start=$$(date +%s); \
	    case " $(SIGNOFF_OWN_STEPS) " in *" $$step "*) vars="$(SIGNOFF_ECO_VARS)";; *) vars="";; esac; \
	    if $(MAKE) --no-print-directory $$step $$vars > $(CHECKS_OUT)/signoff.$$step.log 2>&1; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    tail -n 8 $(CHECKS_OUT)/signoff.$$step.log; \
	    line="$$verdict $$step ($$(( $$(date +%s) - start )) s, log $(CHECKS_OUT)/signoff.$$step.log)"; \
	    echo "$$line"; echo; verdicts="$$verdicts$$line\n"; \
	done; \
	printf "$$verdicts"; \
	echo "$$passed passed, $$failed failed"; \
	if ! now=$$($(signoff_commit)) || [ "$$now" != "$$(cat $(CHECKS_OUT)/signoff.commit)" ]; then \
	    echo "FAIL signoff: the checkout moved or changed during the run (started at $$(cat $(CHECKS_OUT)/signoff.commit))"; \
	    exit 1; \
	fi; \
	echo "signoff: built and checked commit $$(cat $(CHECKS_OUT)/signoff.commit)"; \
	test $$failed -eq 0
