# BENCH AT MORE SEEDS

BENCH_DIR = build/bench_seeds
BENCH_JSON = designs/lpd_top.json

# The bench's sources and runs come from the design file. A run is named after its +test plusarg.
bench_field = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["$(1)"]))')
BENCH_PLUSARGS := $(call bench_field,plusargs)
BENCH_RUNS ?= $(patsubst +test=%,%,$(BENCH_PLUSARGS))

.PHONY: bench-seeds bench-seeds-runs bench-late-shot-bad bench-reset-gate-bad

# CLOCK GATE MODEL
# A latch with the pins of the kit's clock gate cell, for the bench only
$(BENCH_DIR)/sg13g2_slgcp_1.v: mk/bench.mk
	@mkdir -p $(@D)
	printf '%s\n' 'module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);' '  output GCLK;' '  input GATE, CLK, SCE;' \
	  '  reg enable_latch;' '  always_latch begin' '    if (!CLK) enable_latch = GATE | SCE;' '  end' \
	  '  assign GCLK = CLK & enable_latch;' 'endmodule' > $@

# BUILDS
BENCH_SRAM_MODELS = $(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The C++ is compiled without optimization. The bench's main initial block becomes one function of about
# 100,000 lines, which took over three minutes to compile at -Os, while no run takes over 2 s at -O0.
BENCH_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--x-initial unique --x-assign unique --top-module lpd_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1) is the build's folder under $(BENCH_DIR), $(2) the folder of its RTL
define bench_build
$(BENCH_DIR)/$(1)/obj/sim: $(wildcard $(2)/*.sv) $(wildcard model/*.sv tb/*.sv) $(BENCH_DIR)/sg13g2_slgcp_1.v $(BENCH_JSON) mk/bench.mk
	@mkdir -p $(BENCH_DIR)/$(1)
	rm -rf $(BENCH_DIR)/$(1)/obj
	timeout 1200 $$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/$(1)/obj -o sim $$(BENCH_SRAM_MODELS) $(BENCH_DIR)/sg13g2_slgcp_1.v \
	  $$(patsubst rtl/%,$(2)/%,$$(shell $$(PYTHON_EXE) flow/scripts/design_files.py $(BENCH_JSON))) $$(call bench_field,files) \
	  > $(BENCH_DIR)/$(1)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call bench_build,rtl,rtl))
$(eval $(call bench_build,late_shot_bad,$(BENCH_DIR)/late_shot_bad/rtl))
$(eval $(call bench_build,reset_gate_bad,$(BENCH_DIR)/reset_gate_bad/rtl))

# A copy of the RTL whose hop sequencer fires one cycle late, through a register on the fire condition
$(BENCH_DIR)/late_shot_bad/rtl/lpd_top_sequencer.sv: $(wildcard rtl/*.sv) mk/bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed -i 's/^  assign fire = running & due & allowed & entry_valid;$$/  logic fire_late;\n  always_ff @(posedge unit_clk or negedge rst_n) begin\n    if (!rst_n) fire_late <= 1'"'"'b0;\n    else fire_late <= running \& due \& allowed \& entry_valid \& ~fire_late;\n  end\n  assign fire = fire_late;/' $@
	test $$(diff rtl/lpd_top_sequencer.sv $@ | grep -c '^>') -eq 6
	grep -q "else fire_late <= running & due & allowed & entry_valid & ~fire_late;" $@

$(BENCH_DIR)/late_shot_bad/obj/sim: $(BENCH_DIR)/late_shot_bad/rtl/lpd_top_sequencer.sv

# A copy of the RTL whose partition root gate stays shut in reset (top mutant 24, here in all four
# partitions). Runs start from zeros, where the partition's synchronized reset is low from the first
# edge, so the gated flops take no reset edge.
$(BENCH_DIR)/reset_gate_bad/rtl/lpd_partition.sv: $(wildcard rtl/*.sv) mk/bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed -i 's/^  assign gate_enable = ~reset_n | wake | /  assign gate_enable = wake | /' $@
	test $$(diff rtl/lpd_partition.sv $@ | grep -c '^>') -eq 1

$(BENCH_DIR)/reset_gate_bad/obj/sim: $(BENCH_DIR)/reset_gate_bad/rtl/lpd_partition.sv

# RUNS
# A seed takes about 1.4 s with four runs at a time
BENCH_SEEDS ?= $(shell seq 2 201)
BENCH_BUILD ?= rtl
BENCH_TIMEOUT ?= 30
BENCH_VERDICTS = $(foreach seed,$(BENCH_SEEDS),$(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/$(BENCH_BUILD)/logs/seed$(seed).$(run).verdict))

# Each run leaves a verdict beside its log: PASS only when the simulator exits with 0 within the time
# limit and the bench's last line is BENCH PASS with no failure above it. Verilator's own closing lines
# begin with "- " and are passed over. The recipe always succeeds, so that every run finishes, and
# bench-seeds judges the verdicts.
$(BENCH_DIR)/%.verdict:
	@mkdir -p $(@D)
	@seed=$(patsubst seed%,%,$(basename $(notdir $*))); run=$(patsubst .%,%,$(suffix $*)); log=$(basename $@).log; \
	start=$$(date +%s); \
	timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/$(firstword $(subst /, ,$*))/obj/sim +test=$$run +seed=$$seed \
	  +verilator+seed+$$seed +period_ns=7.142 $(BENCH_RUN_FLAGS) > $$log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then verdict="TIMEOUT after $(BENCH_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then verdict="FAIL exit $$status"; \
	elif [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then verdict="FAIL no BENCH PASS at the end"; \
	elif grep -q "^BENCH FAIL\|%Error\|Assertion failed" $$log; then verdict="FAIL error in log"; \
	else verdict=PASS; fi; \
	echo "$$verdict seed $$seed $$run ($$seconds s)" > $@; \
	cat $@

bench-seeds-runs: $(BENCH_VERDICTS)

# Every run of the bench at every seed of BENCH_SEEDS, four at a time
bench-seeds: $(BENCH_DIR)/$(BENCH_BUILD)/obj/sim
	test -n "$(BENCH_PLUSARGS)"
	test -z "$(filter-out +test=%,$(BENCH_PLUSARGS))"
	test -n "$(strip $(BENCH_RUNS))"
	test -n "$(strip $(BENCH_SEEDS))"
	rm -rf $(BENCH_DIR)/$(BENCH_BUILD)/logs
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory -j 4 bench-seeds-runs BENCH_BUILD=$(BENCH_BUILD) BENCH_SEEDS="$(BENCH_SEEDS)" \
	  BENCH_RUNS="$(BENCH_RUNS)" BENCH_TIMEOUT=$(BENCH_TIMEOUT); \
	echo "bench-seeds: $(words $(BENCH_VERDICTS)) runs, $(words $(BENCH_SEEDS)) seeds, took $$(( $$(date +%s) - begin )) s"
	@missing=0; for verdict in $(BENCH_VERDICTS); do test -f $$verdict || { echo "no verdict $$verdict"; missing=1; }; done; \
	passed=$$(cat $(BENCH_VERDICTS) 2>/dev/null | grep -c '^PASS '); \
	failed=$$(cat $(BENCH_VERDICTS) 2>/dev/null | grep -vc '^PASS '); \
	cat $(BENCH_VERDICTS) 2>/dev/null | grep -v '^PASS '; \
	echo "bench-seeds: $$passed passed, $$failed failed"; \
	test $$missing -eq 0 && test $$failed -eq 0

# The late-shot check must fail on the copy whose sequencer fires one cycle late
bench-late-shot-bad: $(BENCH_DIR)/late_shot_bad/obj/sim
	! $(MAKE) --no-print-directory bench-seeds BENCH_BUILD=late_shot_bad BENCH_SEEDS=1 BENCH_RUNS="hop stops backpressure"
	grep -h "fired late" $(BENCH_DIR)/late_shot_bad/logs/*.log
	grep -q "fired late" $(BENCH_DIR)/late_shot_bad/logs/*.log

# The bench's own port checks must fail on that copy from a zero start. The RTL's assertions are turned off,
# since the root gate assertion stops the run at the first reset edge.
bench-reset-gate-bad: $(BENCH_DIR)/reset_gate_bad/obj/sim
	! $(MAKE) --no-print-directory bench-seeds BENCH_BUILD=reset_gate_bad BENCH_SEEDS=1 BENCH_RUNS="latency workload" \
	  BENCH_RUN_FLAGS=+verilator+noassert
	! grep -l "Assertion failed" $(BENCH_DIR)/reset_gate_bad/logs/*.log
	grep -h "waited 20000 cycles for 1 shots\|photons a cycle" $(BENCH_DIR)/reset_gate_bad/logs/*.log
	grep -q "waited 20000 cycles for 1 shots" $(BENCH_DIR)/reset_gate_bad/logs/seed1.latency.log
