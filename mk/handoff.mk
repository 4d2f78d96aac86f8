# HAND-OFF VIEWS
HANDOFF_DIR ?= build/handoff
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
SIGNOFF_SDC_TCL = /opt/signoff/sdc.tcl

.PHONY: handoff handoff-partition handoff-top handoff-platform handoff-readback handoff-readback-bad

# The top's views are read back last, as chip integration will first read them. The released block's
# hand-off also writes the derivative's, in build/handoff_depth4, unless HANDOFF_DERIVATIVE is 0.
HANDOFF_DERIVATIVE ?= 1
handoff: handoff-partition handoff-top handoff-platform
	@$(READBACK) $(HANDOFF_DIR)/lpd_top $(HANDOFF_DIR)/readback
ifeq ($(SOURCE_ROOT)$(HANDOFF_DERIVATIVE),1)
	@$(MAKE) --no-print-directory depth4-handoff
endif

# The partition hands off the LEF and Liberty views that the top was built and signed off on. CI writes
# them from the clock-tree database (ci-synth-top), so they are taken only when all three corners came
# from the final one.
handoff-partition: HANDOFF_DESIGN = lpd_partition
handoff-partition: HANDOFF_BUILD = $(PARTITION_DIR)
handoff-partition: HANDOFF_ENV = $(PARTITION_ENV)
handoff-partition: HANDOFF_LAYOUT = v
handoff-partition: HANDOFF_LIBS = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(PARTITION_MACROS))
handoff-partition: abstract-partition
	@test "$$(grep -c '^parasitics of 6_final from' $(PARTITION_DIR)/logs/6_abstract.log)" = 3 || \
	  { echo "handoff-partition: $(ABSTRACT_DIR) was not written from 6_final at every corner, run make abstract-partition"; exit 1; }
	$(handoff_recipe)
	@$(STAGE) --name handoff-abstract-lpd_partition --stamp $(HANDOFF_DIR)/stamps/lpd_partition_abstract \
	  --log $(HANDOFF_DIR)/logs/lpd_partition_abstract.log \
	  $(foreach view,lpd_partition.lef $(foreach corner,slow typ fast,lpd_partition_$(corner).lib),\
	    --input $(ABSTRACT_DIR)/$(view) --output $(HANDOFF_VIEWS)/$(view)) \
	  -- install -D -m 644 -t $(HANDOFF_VIEWS) $(ABSTRACT_DIR)/lpd_partition.lef \
	  $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/lpd_partition_$(corner).lib)

# The top is timed on the partition's abstract views, as it was built. Each corner gets a session of its
# own, since with several loaded the fast view gets the slow clock-to-output.
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_TOP_TARGET ?= final-top
handoff-top: HANDOFF_DESIGN = lpd_top
handoff-top: HANDOFF_BUILD = $(HANDOFF_TOP_DIR)
handoff-top: HANDOFF_LAYOUT = lef v
handoff-top: HANDOFF_ENV = $(subst BUILD=$(TOP_DIR),BUILD=$(HANDOFF_TOP_DIR),$(TOP_ENV)) \
	TYP_LIBS="$(STDCELL_TYP_LIB) $(call sram_typ_lib,$(TOP_MACROS)) $(ABSTRACT_DIR)/lpd_partition_typ.lib"
handoff-top: HANDOFF_LIBS = $(STDCELL_SLOW_LIB) $(STDCELL_TYP_LIB) $(STDCELL_FAST_LIB) \
	$(foreach corner,slow typ fast,$(call sram_$(corner)_lib,$(TOP_MACROS))) $(ABSTRACT_FILES)
handoff-top: $(HANDOFF_TOP_TARGET)
	$(handoff_recipe)
	@for corner in slow typ fast; do \
	  $(STAGE) --name handoff-$$corner-lpd_top --stamp $(HANDOFF_DIR)/stamps/lpd_top_$$corner \
	    --log $(HANDOFF_DIR)/logs/lpd_top_$$corner.log \
	    --input $(HANDOFF_BUILD)/6_final.odb $(addprefix --input $(HANDOFF_BUILD)/6_final,.spef _slow.spef _fast.spef) \
	    --input $(TOP_SDC) --input $(SIGNOFF_SDC_TCL) --input flow/scripts/handoff_views.tcl $(addprefix --input ,$(HANDOFF_LIBS)) \
	    --output $(HANDOFF_VIEWS)/lpd_top_$$corner.lib \
	    -- env $(HANDOFF_ENV) LPD_TIMING_VIEWS=1 CORNER=$$corner VIEWS=$(HANDOFF_VIEWS) $(OPENROAD) flow/scripts/handoff_views.tcl \
	  || exit 1; \
	done

# Layout, parasitics and constraints are copied, the nominal extraction as the typical corner's. The
# netlist, and the top's LEF, are written from the final database.
define handoff_recipe
	@$(STAGE) --name handoff-gds-$(HANDOFF_DESIGN) --stamp $(HANDOFF_DIR)/stamps/$(HANDOFF_DESIGN)_gds \
	  --log $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN)_gds.log \
	  --input $(HANDOFF_BUILD)/6_final.gds --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).gds \
	  -- install -D -m 644 $(HANDOFF_BUILD)/6_final.gds $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).gds
	@$(STAGE) --name handoff-spef-$(HANDOFF_DESIGN) --stamp $(HANDOFF_DIR)/stamps/$(HANDOFF_DESIGN)_spef \
	  --log $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN)_spef.log \
	  $(foreach corner,slow fast,--input $(HANDOFF_BUILD)/6_final_$(corner).spef --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN)_$(corner).spef) \
	  --input $(HANDOFF_BUILD)/6_final.spef --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN)_typ.spef \
	  -- sh -c "install -D -m 644 $(HANDOFF_BUILD)/6_final.spef $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN)_typ.spef \
	  && install -m 644 $(HANDOFF_BUILD)/6_final_slow.spef $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN)_slow.spef \
	  && install -m 644 $(HANDOFF_BUILD)/6_final_fast.spef $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN)_fast.spef"
	@$(STAGE) --name handoff-sdc-$(HANDOFF_DESIGN) --stamp $(HANDOFF_DIR)/stamps/$(HANDOFF_DESIGN)_sdc \
	  --log $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN)_sdc.log \
	  --input flow/sdc/$(HANDOFF_DESIGN).func.sdc --input flow/sdc/$(HANDOFF_DESIGN).shift.sdc \
	  --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).func.sdc --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).shift.sdc \
	  -- sh -c "install -D -m 644 flow/sdc/$(HANDOFF_DESIGN).func.sdc $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).func.sdc \
	  && install -D -m 644 flow/sdc/$(HANDOFF_DESIGN).shift.sdc $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).shift.sdc"
	@$(STAGE) --name handoff-layout-$(HANDOFF_DESIGN) --stamp $(HANDOFF_DIR)/stamps/$(HANDOFF_DESIGN)_layout \
	  --log $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN)_layout.log \
	  --input $(HANDOFF_BUILD)/6_final.odb --input flow/scripts/handoff_views.tcl $(addprefix --input ,$(HANDOFF_LIBS)) \
	  $(foreach view,$(HANDOFF_LAYOUT),--output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).$(view)) \
	  -- env $(HANDOFF_ENV) WRITE_LEF=$(if $(filter lef,$(HANDOFF_LAYOUT)),1,0) VIEWS=$(HANDOFF_VIEWS) \
	  $(OPENROAD) flow/scripts/handoff_views.tcl
endef

# PLATFORM
# The technology set-up that the block was built with, as the start of the next SG13G2 block. Each file
# carries its reasons and its sources in comment lines.
handoff-platform: tech
	@$(STAGE) --name handoff-platform --stamp $(HANDOFF_DIR)/stamps/platform --log $(HANDOFF_DIR)/logs/platform.log \
	  $(foreach file,$(TECH_FILES),--input $(file) --output $(HANDOFF_DIR)/platform/$(notdir $(file))) \
	  -- install -D -m 644 -t $(HANDOFF_DIR)/platform $(TECH_FILES)

# READ-BACK
# The top's LEF and Liberty views by OpenROAD, and its netlist by OpenSTA with each corner's SPEF and
# each mode's SDC. The cells, SRAMs and partition come from the kit and the hand-off.
READBACK_TIMEOUT ?= 1800
READBACK_PARTITION = $(HANDOFF_DIR)/lpd_partition/lpd_partition
READBACK = env DESIGN=lpd_top READBACK_TIMEOUT=$(READBACK_TIMEOUT) OPENROAD="$(OPENROAD)" \
	LEFS="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(call sram_lef,$(TOP_MACROS)) $(READBACK_PARTITION).lef" \
	SLOW_LIBS="$(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(TOP_MACROS)) $(READBACK_PARTITION)_slow.lib" \
	TYP_LIBS="$(STDCELL_TYP_LIB) $(call sram_typ_lib,$(TOP_MACROS)) $(READBACK_PARTITION)_typ.lib" \
	FAST_LIBS="$(STDCELL_FAST_LIB) $(call sram_fast_lib,$(TOP_MACROS)) $(READBACK_PARTITION)_fast.lib" \
	sh flow/check/handoff_readback.sh

handoff-readback:
	@$(READBACK) $(HANDOFF_DIR)/lpd_top $(HANDOFF_DIR)/readback

# The read-back must fail on copies of the top's views with one fault each: a Liberty view cut in half, a
# cell of the netlist renamed, a SPEF net renamed and an SDC port renamed. It takes the views of the last
# make handoff.
READBACK_CASES = $(HANDOFF_DIR)/readback_cases

handoff-readback-bad:
	@sh tests/cases/readback_bad.sh $(HANDOFF_DIR)/lpd_top $(READBACK_CASES)
	@printf '%s\n' \
	  "truncated_liberty lpd_top_slow.lib line" \
	  "renamed_cell module sg13g2_buf_renamed not found" \
	  "renamed_spef_net _renamed not found" \
	  "renamed_sdc_port port 'event_ready_renamed' not found" | \
	{ failed=0; \
	while read -r name expected; do \
	    log=$(READBACK_CASES)/$$name.txt; \
	    $(READBACK) $(READBACK_CASES)/$$name $(READBACK_CASES)/$$name.logs > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -qF "$$expected" $$log; then \
	        echo "PASS  $$name: read-back failed, $$(grep -F "$$expected" $$log | head -n 1)"; \
	    else \
	        echo "FAIL  $$name: exit $$status, expected a failure with '$$expected', see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0; }
