# HAND-OFF VIEWS
HANDOFF_DIR = build/handoff
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
SIGNOFF_SDC_TCL = /opt/signoff/sdc.tcl

.PHONY: handoff-partition handoff-top

handoff-partition: HANDOFF_DESIGN = lpd_partition
handoff-partition: HANDOFF_BUILD = $(PARTITION_DIR)
handoff-partition: HANDOFF_ENV = $(PARTITION_ENV)
handoff-partition: HANDOFF_LIBS = $(STDCELL_SLOW_LIB) $(STDCELL_TYP_LIB) $(STDCELL_FAST_LIB) \
	$(foreach corner,slow typ fast,$(call sram_$(corner)_lib,$(PARTITION_MACROS)))
handoff-partition: final-partition
	$(handoff_recipe)

# The top is timed on the partition's abstract views, as it was built.
handoff-top: HANDOFF_DESIGN = lpd_top
handoff-top: HANDOFF_BUILD = $(TOP_DIR)
handoff-top: HANDOFF_ENV = $(TOP_ENV) TYP_LIBS="$(STDCELL_TYP_LIB) $(call sram_typ_lib,$(TOP_MACROS)) $(ABSTRACT_DIR)/lpd_partition_typ.lib"
handoff-top: HANDOFF_LIBS = $(STDCELL_SLOW_LIB) $(STDCELL_TYP_LIB) $(STDCELL_FAST_LIB) \
	$(foreach corner,slow typ fast,$(call sram_$(corner)_lib,$(TOP_MACROS))) $(ABSTRACT_FILES)
handoff-top: final-top
	$(handoff_recipe)

# The layout, parasitics and constraints are copied. LEF, netlist and a Liberty view for each corner are
# written from the final database, each corner in a session of its own.
define handoff_recipe
	@$(STAGE) --name handoff-gds-$(HANDOFF_DESIGN) --stamp $(HANDOFF_DIR)/stamps/$(HANDOFF_DESIGN)_gds \
	  --log $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN)_gds.log \
	  --input $(HANDOFF_BUILD)/6_final.gds --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).gds \
	  -- install -D -m 644 $(HANDOFF_BUILD)/6_final.gds $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).gds
	@$(STAGE) --name handoff-spef-$(HANDOFF_DESIGN) --stamp $(HANDOFF_DIR)/stamps/$(HANDOFF_DESIGN)_spef \
	  --log $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN)_spef.log \
	  $(foreach corner,_slow _fast,--input $(HANDOFF_BUILD)/6_final$(corner).spef --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN)$(corner).spef) \
	  --input $(HANDOFF_BUILD)/6_final.spef --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).spef \
	  -- sh -c "install -D -m 644 $(HANDOFF_BUILD)/6_final.spef $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).spef \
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
	  --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).lef --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).v \
	  -- env $(HANDOFF_ENV) VIEWS=$(HANDOFF_VIEWS) $(OPENROAD) flow/scripts/handoff_views.tcl
	@for corner in slow typ fast; do \
	  $(STAGE) --name handoff-$$corner-$(HANDOFF_DESIGN) --stamp $(HANDOFF_DIR)/stamps/$(HANDOFF_DESIGN)_$$corner \
	    --log $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN)_$$corner.log \
	    --input $(HANDOFF_BUILD)/6_final.odb $(addprefix --input $(HANDOFF_BUILD)/6_final,.spef _slow.spef _fast.spef) \
	    --input flow/sdc/$(HANDOFF_DESIGN).func.sdc \
	    --input $(SIGNOFF_SDC_TCL) --input flow/scripts/handoff_views.tcl $(addprefix --input ,$(HANDOFF_LIBS)) \
	    --output $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN)_$$corner.lib \
	    -- env $(HANDOFF_ENV) LPD_TIMING_VIEWS=1 CORNER=$$corner VIEWS=$(HANDOFF_VIEWS) $(OPENROAD) flow/scripts/handoff_views.tcl \
	  || exit 1; \
	done
endef
