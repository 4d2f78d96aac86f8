# CORRELATION OF GLOBAL ROUTING WITH EXTRACTION
# Setup slack of every endpoint at the slow corner, estimated on the global route with the technology's
# layer RC and read again on the final database with its SPEF. CORRELATION_TECH points the estimate at
# another technology folder, for example build/rc_fit/tech.
CORRELATION_DIR ?= build/correlation
CORRELATION_TECH ?= $(TECH_DIR)
CORRELATION_CASE = tests/cases/correlation_bad

.PHONY: correlation-partition correlation-top correlation-bad clock-shift-top

# $(1) target suffix, $(2) design, $(3) build folder, $(4) stage settings, $(5) SDC, $(6) further inputs
define correlation_stages
correlation-$(1):
	@$$(STAGE) --name correlation-grt-$(1) --stamp $$(CORRELATION_DIR)/$(2)/stamps/grt \
	  --log $$(CORRELATION_DIR)/$(2)/5_1_grt_slack.log \
	  --input $(3)/5_1_grt.odb --input $(5) --input flow/check/correlation.tcl \
	  $$(addprefix --input ,$$(CORRELATION_TECH)/layer_rc.tcl $$(CORRELATION_TECH)/margins.tcl $(6)) \
	  --output $$(CORRELATION_DIR)/$(2)/5_1_grt_slack.txt \
	  -- env $(4) TECH=$$(CORRELATION_TECH) CORRELATION_STAGE=grt \
	  CORRELATION_OUTPUT=$$(CORRELATION_DIR)/$(2)/5_1_grt_slack.txt $$(OPENROAD) flow/check/correlation.tcl
	@$$(STAGE) --name correlation-final-$(1) --stamp $$(CORRELATION_DIR)/$(2)/stamps/final \
	  --log $$(CORRELATION_DIR)/$(2)/6_final_slack.log \
	  --input $(3)/6_final.odb --input $(3)/6_final_slow.spef --input $(5) --input flow/check/correlation.tcl \
	  $$(addprefix --input ,$$(CORRELATION_TECH)/margins.tcl $(6)) \
	  --output $$(CORRELATION_DIR)/$(2)/6_final_slack.txt \
	  -- env $(4) TECH=$$(CORRELATION_TECH) CORRELATION_STAGE=final \
	  CORRELATION_OUTPUT=$$(CORRELATION_DIR)/$(2)/6_final_slack.txt $$(OPENROAD) flow/check/correlation.tcl
	@$$(PYTHON_EXE) flow/check/correlation.py $$(CORRELATION_DIR)/$(2)/5_1_grt_slack.txt \
	  $$(CORRELATION_DIR)/$(2)/6_final_slack.txt > $$(CORRELATION_DIR)/$(2)/correlation.txt; \
	  status=$$$$?; cat $$(CORRELATION_DIR)/$(2)/correlation.txt; exit $$$$status
endef

$(eval $(call correlation_stages,partition,lpd_partition,$(PARTITION_DIR),$(PARTITION_ENV),$(PARTITION_SDC),))
$(eval $(call correlation_stages,top,lpd_top,$(TOP_DIR),$(TOP_ENV),$(TOP_SDC),$(ABSTRACT_FILES)))

# The check must fail on two slack files in which one endpoint met the global routing margin and fails
# after extraction, while every endpoint stays within the tolerance.
correlation-bad:
	@mkdir -p $(CORRELATION_DIR)
	! $(PYTHON_EXE) flow/check/correlation.py $(CORRELATION_CASE)/5_1_grt_slack.txt $(CORRELATION_CASE)/6_final_slack.txt \
	  > $(CORRELATION_DIR)/correlation_bad.log 2>&1
	cat $(CORRELATION_DIR)/correlation_bad.log
	grep -q "^PASS  correlation_within" $(CORRELATION_DIR)/correlation_bad.log
	grep -q "^FAIL  correlation_new_failures: 1 of " $(CORRELATION_DIR)/correlation_bad.log

# Clock arrival of the top's register groups at global routing and after extraction, which shows how far
# the clock moved after the estimate (the ECO's balance and the routed wires)
clock-shift-top:
	@mkdir -p $(CORRELATION_DIR)/lpd_top
	@for stage in grt final; do \
	  env $(TOP_ENV) TECH=$(CORRELATION_TECH) SHIFT_STAGE=$$stage $(OPENROAD) flow/check/clock_shift.tcl \
	    > $(CORRELATION_DIR)/lpd_top/clock_shift_$$stage.log 2>&1 || { tail $(CORRELATION_DIR)/lpd_top/clock_shift_$$stage.log; exit 1; }; \
	done
	@grep -h "registers:\|pins:" $(CORRELATION_DIR)/lpd_top/clock_shift_grt.log $(CORRELATION_DIR)/lpd_top/clock_shift_final.log
