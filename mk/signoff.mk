# FULL BUILD AND SIGN-OFF
# Builds every level to GDS with its hand-off views, runs signoff on each level, the partition first since
# the top's levels check reads its verdict, and then the project's own checks. Every step runs to its end
# and the summary lists each verdict. It takes hours and stays out of CI.
SIGNOFF_RECORD ?= --record

# Each product is built whole, so every own check reads its own top. The derivative adds its spare cells
# and reads the figures through a view that gives its folders the released names.
SIGNOFF_BUILD_STEPS = handoff
SIGNOFF_RUN_STEPS = signoff-run-partition signoff-run-top
SIGNOFF_OWN_STEPS = scan-sim-partition scan-sim-top xprop-top flat-timing flat-clock util-partition util-top \
	power-idle tm2-spacing antenna-strict pin-sides-top correlation-partition correlation-top clock-shift-top \
	$(if $(SOURCE_ROOT),spares-partition spares-top)
# The integration figures read what every step above wrote, so they come last.
SIGNOFF_LAST_STEPS = $(if $(SOURCE_ROOT),integration-figures-view,integration-figures)
SIGNOFF_STEPS = $(SIGNOFF_RUN_STEPS) $(SIGNOFF_OWN_STEPS) $(SIGNOFF_LAST_STEPS)

.PHONY: signoff signoff-build signoff-checks signoff-depth6 signoff-depth4 signoff-run-partition signoff-run-top \
	integration-figures-view

signoff-build:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_STEPS)

signoff-run-partition:
	$(SIGNOFF) run $(SIGNOFF_PARTITION) $(SIGNOFF_RECORD)

signoff-run-top:
	$(SIGNOFF) run $(SIGNOFF_TOP) $(SIGNOFF_RECORD)

integration-figures-view:
	$(MAKE) --no-print-directory depth4-view
	$(MAKE) --no-print-directory integration-figures

# Every check of one product runs to its end. Its verdicts go to $(CHECKS_OUT)/signoff.verdicts.
signoff-checks:
	@mkdir -p $(CHECKS_OUT)
	@passed=0; failed=0; : > $(CHECKS_OUT)/signoff.verdicts; \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CHECKS_OUT)/signoff.$$step.log 2>&1; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    tail -n 8 $(CHECKS_OUT)/signoff.$$step.log; \
	    line="$$verdict $$step ($$(( $$(date +%s) - start )) s, log $(CHECKS_OUT)/signoff.$$step.log)"; \
	    echo "$$line"; echo; echo "$$line" >> $(CHECKS_OUT)/signoff.verdicts; \
	done; \
	cat $(CHECKS_OUT)/signoff.verdicts; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each product on its own, for work: the released block at depth 6 and the derivative at depth 4
signoff-depth6:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory signoff-checks

signoff-depth4:
	$(MAKE) --no-print-directory depth4-signoff-build
	$(MAKE) --no-print-directory depth4-signoff-checks

# A release builds and checks exactly one commit: the tree must be clean at the start and still at the
# same commit, clean, after the last check. The commit is written beside the verdicts. Only the figures
# that signoff run --record appends to runs/signoff.csv may change.
signoff_commit = { git rev-parse HEAD 2>/dev/null && test -z "$$(git status --porcelain -- . ':!runs/signoff.csv' 2>/dev/null)"; }

# Both products are built side by side, the released block at NUM_CORES threads and the derivative at its
# own count, and then checked side by side. The technology set-up that the derivative takes is written
# first, since both builds would otherwise write it at once.
DEPTH4_CHECKS_OUT = build/checks_depth4

signoff:
	@mkdir -p $(CHECKS_OUT) $(DEPTH4_CHECKS_OUT)
	@$(signoff_commit) > $(CHECKS_OUT)/signoff.commit || \
	  { echo "FAIL signoff: the checkout is not one clean commit"; git status --short | head; exit 1; }
	@cp $(CHECKS_OUT)/signoff.commit $(DEPTH4_CHECKS_OUT)/signoff.commit
	@echo "signoff: building and checking commit $$(cat $(CHECKS_OUT)/signoff.commit)"
	@$(MAKE) --no-print-directory handoff-platform || { echo "FAIL signoff: technology set-up"; exit 1; }
	@begin=$$(date +%s); \
	{ $(MAKE) --no-print-directory signoff-build HANDOFF_DERIVATIVE=0 > $(CHECKS_OUT)/signoff.build.log 2>&1; \
	  echo $$? > $(CHECKS_OUT)/signoff.build.status; } & \
	{ $(MAKE) --no-print-directory depth4-signoff-build > $(DEPTH4_CHECKS_OUT)/signoff.build.log 2>&1; \
	  echo $$? > $(DEPTH4_CHECKS_OUT)/signoff.build.status; } & \
	wait; \
	echo "signoff: builds took $$(( $$(date +%s) - begin )) s"; \
	for out in $(CHECKS_OUT) $(DEPTH4_CHECKS_OUT); do \
	  test "$$(cat $$out/signoff.build.status)" = 0 || { tail -n 30 $$out/signoff.build.log; echo "FAIL signoff: build, see $$out/signoff.build.log"; exit 1; }; \
	done
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-checks > $(CHECKS_OUT)/signoff.checks.log 2>&1 & \
	$(MAKE) --no-print-directory depth4-signoff-checks > $(DEPTH4_CHECKS_OUT)/signoff.checks.log 2>&1 & \
	wait; \
	echo "signoff: checks took $$(( $$(date +%s) - begin )) s"; \
	passed=0; failed=0; \
	for product in "depth 6:$(CHECKS_OUT)" "depth 4:$(DEPTH4_CHECKS_OUT)"; do \
	  out=$${product#*:}; echo "$${product%%:*} ($$out/signoff.verdicts)"; \
	  if [ -s $$out/signoff.verdicts ]; then cat $$out/signoff.verdicts; else echo "FAIL no verdicts, see $$out/signoff.checks.log"; failed=$$((failed + 1)); fi; \
	  passed=$$((passed + $$(cat $$out/signoff.verdicts 2>/dev/null | grep -c '^PASS '))); \
	  failed=$$((failed + $$(cat $$out/signoff.verdicts 2>/dev/null | grep -vc '^PASS '))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	if ! now=$$($(signoff_commit)) || [ "$$now" != "$$(cat $(CHECKS_OUT)/signoff.commit)" ]; then \
	    echo "FAIL signoff: the checkout moved or changed during the run (started at $$(cat $(CHECKS_OUT)/signoff.commit))"; \
	    exit 1; \
	fi; \
	echo "signoff: built and checked commit $$(cat $(CHECKS_OUT)/signoff.commit)"; \
	test $$failed -eq 0
