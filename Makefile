NUM_CORES ?= 4
CANDIDATE_DEPTH ?= 6

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= python3
export LPD_ROOT := $(CURDIR)
export CANDIDATE_DEPTH

include flow/kit.mk

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
STAGE = $(PYTHON_EXE) flow/scripts/stage.py
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) FLOW_VARIANT=base

# The default depth builds in build/lpd_partition, any other in a folder of its own.
ifeq ($(CANDIDATE_DEPTH),6)
PARTITION_DIR = build/lpd_partition
else
PARTITION_DIR = build/lpd_partition_depth$(CANDIDATE_DEPTH)
endif
TOP_DIR = build/lpd_top
TECH_DIR = build/tech

# A derivative builds from a patched copy of the sources (SOURCE_ROOT) with scripts of its own for the
# floorplan, the bands and the spare cells, and takes the technology set-up from PLATFORM_FROM.
SOURCE_ROOT ?=
SOURCE_PREFIX = $(if $(SOURCE_ROOT),$(SOURCE_ROOT)/)
PLATFORM_FROM ?=
FLOORPLAN_PARTITION_TCL ?= flow/scripts/floorplan_partition.tcl
BANDS_TCL ?= flow/scripts/bands.tcl
SPARES_TCL ?=
SRAM_LEAD ?=
DERIVATIVE_ENV = $(if $(filter-out flow/scripts/bands.tcl,$(BANDS_TCL)),BANDS=$(BANDS_TCL)) $(if $(SPARES_TCL),SPARES=$(SPARES_TCL)) \
	$(if $(SRAM_LEAD),SRAM_LEAD="$(SRAM_LEAD)")

TECH_FILES = $(TECH_DIR)/dont_use.txt $(TECH_DIR)/clock_cells.txt $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/margins.tcl
COMMON_TCL = flow/scripts/open.tcl $(TECH_FILES)

# GDS STREAMING
sram_gds = $(foreach macro,$(1),$(SRAM_DIR)/gds/$(macro).gds)
KLAYOUT_FILES = $(KIT_DIR)/sg13g2.lyt $(KIT_DIR)/sg13g2.map $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(KIT_DIR)/gds/sg13g2_stdcell.gds
# Cells of the SRAMs' GDS that are empty by design, as the platform lists them
SRAM_EMPTY_CELLS := $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(KIT_DIR)/config.mk)

PARTITION_SDC = flow/sdc/lpd_partition.func.sdc
TOP_SDC = flow/sdc/lpd_top.func.sdc
ABSTRACT_DIR = $(PARTITION_DIR)/abstract
ABSTRACT_FILES = $(ABSTRACT_DIR)/lpd_partition.lef $(ABSTRACT_DIR)/lpd_partition_slow.lib $(ABSTRACT_DIR)/lpd_partition_fast.lib \
	$(ABSTRACT_DIR)/lpd_partition_typ.lib $(ABSTRACT_DIR)/lpd_partition_clock.txt

# Stage settings for openroad, read by flow/scripts/open.tcl
PARTITION_ENV = DESIGN=lpd_partition BUILD=$(PARTITION_DIR) SDC=$(PARTITION_SDC) TECH=$(TECH_DIR) MACROS="$(PARTITION_MACROS)" \
	SLOW_LIBS="$(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(PARTITION_MACROS))" \
	FAST_LIBS="$(STDCELL_FAST_LIB) $(call sram_fast_lib,$(PARTITION_MACROS))" \
	TYP_LIBS="$(STDCELL_TYP_LIB) $(call sram_typ_lib,$(PARTITION_MACROS))" $(DERIVATIVE_ENV)
TOP_ENV = DESIGN=lpd_top BUILD=$(TOP_DIR) SDC=$(TOP_SDC) TECH=$(TECH_DIR) MACROS="$(TOP_MACROS)" \
	SLOW_LIBS="$(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(TOP_MACROS)) $(ABSTRACT_DIR)/lpd_partition_slow.lib" \
	FAST_LIBS="$(STDCELL_FAST_LIB) $(call sram_fast_lib,$(TOP_MACROS)) $(ABSTRACT_DIR)/lpd_partition_fast.lib" $(DERIVATIVE_ENV)

.PHONY: all tech synth-partition floorplan-partition scan-partition pdn-partition place-partition cts-partition grt-partition \
	route-partition final-partition abstract-partition synth-top floorplan-top scan-top pdn-top place-top cts-top \
	grt-top route-top final-top ci-place ci-place-selftest check-place-top clean-partition clean-top

all: place-top

# TECHNOLOGY
ifneq ($(PLATFORM_FROM),)
tech:
	@$(MAKE) --no-print-directory handoff-platform PLATFORM_FROM= TECH_DIR=build/tech HANDOFF_DIR=build/handoff
	@$(STAGE) --name tech --stamp $(TECH_DIR)/stamps/tech --log $(TECH_DIR)/platform.log \
	  $(foreach file,$(TECH_FILES),--input $(PLATFORM_FROM)/$(notdir $(file)) --output $(file)) \
	  -- install -D -m 644 -t $(TECH_DIR) $(addprefix $(PLATFORM_FROM)/,$(notdir $(TECH_FILES)))
else
tech:
	@$(STAGE) --name tech --stamp $(TECH_DIR)/stamps/tech --log $(TECH_DIR)/generate.log \
	  --input flow/tech/generate.py --input flow/tech/margins.tsv --input flow/tech/layer_rc_fit.tsv \
	  --input $(KIT_DIR)/lef/sg13g2_tech.lef --input $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	  --input $(STDCELL_SLOW_LIB) --input $(KIT_DIR)/config.mk \
	  $(addprefix --output ,$(TECH_FILES)) \
	  -- $(PYTHON_EXE) flow/tech/generate.py $(TECH_DIR)
endif

# PARTITION
PARTITION_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lpd_partition/config.mk WORK_HOME=$(CURDIR)/$(PARTITION_DIR)/orfs$(if $(SOURCE_ROOT), LPD_ROOT=$(CURDIR)/$(SOURCE_ROOT))

synth-partition: tech
	@$(STAGE) --name synth-partition --stamp $(PARTITION_DIR)/stamps/synth --log $(PARTITION_DIR)/logs/1_synth.log \
	  $(addprefix --input $(SOURCE_PREFIX),$(shell $(PYTHON_EXE) flow/scripts/design_files.py $(SOURCE_PREFIX)designs/lpd_partition.json)) \
	  --input $(SOURCE_PREFIX)designs/lpd_partition.json --input flow/lpd_partition/config.mk --input flow/kit.mk \
	  --input $(PARTITION_SDC) --input flow/scripts/synth.sh --input flow/scripts/synth_cells.py $(addprefix --input ,$(TECH_FILES)) \
	  --env CANDIDATE_DEPTH --output $(PARTITION_DIR)/1_synth.odb \
	  -- sh flow/scripts/synth.sh "$(PARTITION_ORFS)" lpd_partition $(PARTITION_DIR)

floorplan-partition: synth-partition
	@$(STAGE) --name floorplan-partition --stamp $(PARTITION_DIR)/stamps/floorplan --log $(PARTITION_DIR)/logs/2_floorplan.log \
	  --input $(PARTITION_DIR)/1_synth.odb --input $(PARTITION_SDC) --input $(FLOORPLAN_PARTITION_TCL) --input flow/scripts/partition_outline.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) --output $(PARTITION_DIR)/2_floorplan.odb \
	  -- env $(PARTITION_ENV) $(OPENROAD) $(FLOORPLAN_PARTITION_TCL)

scan-partition: floorplan-partition
	@$(STAGE) --name scan-partition --stamp $(PARTITION_DIR)/stamps/scan --log $(PARTITION_DIR)/logs/2_scan.log \
	  --input $(PARTITION_DIR)/2_floorplan.odb --input $(PARTITION_SDC) --input flow/scripts/scan.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) --output $(PARTITION_DIR)/2_scan.odb \
	  -- env $(PARTITION_ENV) $(OPENROAD) flow/scripts/scan.tcl

pdn-partition: scan-partition
	@$(STAGE) --name pdn-partition --stamp $(PARTITION_DIR)/stamps/pdn --log $(PARTITION_DIR)/logs/2_pdn.log \
	  --input $(PARTITION_DIR)/2_scan.odb --input $(PARTITION_SDC) --input flow/scripts/pdn_partition.tcl --input flow/scripts/check_supply_overlap.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) --output $(PARTITION_DIR)/2_pdn.odb \
	  -- env $(PARTITION_ENV) $(OPENROAD) flow/scripts/pdn_partition.tcl

place-partition: pdn-partition
	@$(STAGE) --name place-partition --stamp $(PARTITION_DIR)/stamps/place --log $(PARTITION_DIR)/logs/3_place.log \
	  --input $(PARTITION_DIR)/2_pdn.odb --input $(PARTITION_SDC) --input flow/scripts/place.tcl \
	  --input flow/scripts/report_stage.tcl --input flow/scripts/pins_lpd_partition.tcl --input flow/scripts/scan_stitch.tcl $(addprefix --input ,$(SPARES_TCL)) \
	  $(addprefix --input ,$(COMMON_TCL)) --output $(PARTITION_DIR)/3_place.odb \
	  -- env $(PARTITION_ENV) $(OPENROAD) flow/scripts/place.tcl
	@$(STAGE) --name image-partition --stamp $(PARTITION_DIR)/stamps/image --log $(PARTITION_DIR)/logs/3_image.log \
	  --input $(PARTITION_DIR)/3_place.odb --input flow/scripts/image.tcl --output $(PARTITION_DIR)/reports/3_place.png \
	  -- env $(PARTITION_ENV) IMAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/image.tcl

cts-partition: place-partition
	@$(STAGE) --name cts-partition --stamp $(PARTITION_DIR)/stamps/cts --log $(PARTITION_DIR)/logs/4_cts.log \
	  --input $(PARTITION_DIR)/3_place.odb --input $(PARTITION_SDC) --input flow/scripts/cts.tcl --input flow/scripts/cts_far_sinks.tcl \
	  --input $(BANDS_TCL) --input flow/scripts/clock_procs.tcl \
	  --input flow/scripts/report_clock.tcl --input flow/scripts/report_stage.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) --output $(PARTITION_DIR)/4_cts.odb \
	  -- env $(PARTITION_ENV) $(OPENROAD) flow/scripts/cts.tcl

# ROUTING AND FINAL STAGES
# The same stages serve both levels: $(1) is the level's target suffix, $(2) its build folder, $(3) its stage
# settings, $(4) its SDC, $(5) further inputs, $(6) the LEF and $(7) the GDS of its macros.
define route_stages
grt-$(1): cts-$(1)
	@$$(STAGE) --name grt-$(1) --stamp $(2)/stamps/grt --log $(2)/logs/5_1_grt.log \
	  --input $(2)/4_cts.odb --input $(4) --input flow/scripts/global_route.tcl --input flow/scripts/global_route_$$(DESIGN_$(1)).tcl --input flow/scripts/sram_diodes.tcl \
	  --input flow/scripts/report_stage.tcl --input flow/scripts/report_clock_nets.tcl --input $$(BANDS_TCL) $$(addprefix --input ,$$(COMMON_TCL) $(5)) --output $(2)/5_1_grt.odb \
	  -- env $(3) $$(OPENROAD) flow/scripts/global_route.tcl

route-$(1): grt-$(1)
	@$$(STAGE) --name route-$(1) --stamp $(2)/stamps/route --log $(2)/logs/5_2_route.log \
	  --input $(2)/5_1_grt.odb --input $(4) --input flow/scripts/detail_route.tcl \
	  $$(addprefix --input ,$$(COMMON_TCL) $(5)) --output $(2)/5_route.odb \
	  -- env $(3) $$(OPENROAD) flow/scripts/detail_route.tcl

final-$(1): route-$(1)
	@$$(STAGE) --name extract-route-$(1) --stamp $(2)/stamps/extract_route --log $(2)/logs/5_3_extract.log \
	  --input $(2)/5_route.odb --input $(4) $$(addprefix --input ,$$(EXTRACT_TCL) $$(COMMON_TCL) $(5)) \
	  $$(addprefix --output $(2)/5_route,.spef _slow.spef _fast.spef) \
	  -- env $(3) EXTRACT=5_route RCX_RULES=$$(KIT_DIR)/rcx_patterns.rules $$(OPENROAD) flow/scripts/extract.tcl
	@$$(STAGE) --name eco-$(1) --stamp $(2)/stamps/eco --log $(2)/logs/6_1_eco.log \
	  --input $(2)/5_route.odb $$(addprefix --input $(2)/5_route,_slow.spef _fast.spef) --input $(4) \
	  --input flow/scripts/eco.tcl $$(addprefix --input ,$$(COMMON_TCL) $$(ECO_TCL_$(1)) $(5)) $$(addprefix --output $(2)/6_1_eco.,odb def v) \
	  -- env $(3) ECO_FROM=5_route ECO_TO=6_1_eco $$(OPENROAD) flow/scripts/eco.tcl
	@$$(STAGE) --name extract-eco-$(1) --stamp $(2)/stamps/extract_eco --log $(2)/logs/6_1_extract.log \
	  --input $(2)/6_1_eco.odb --input $(4) $$(addprefix --input ,$$(EXTRACT_TCL) $$(COMMON_TCL) $(5)) \
	  $$(addprefix --output $(2)/6_1_eco,.spef _slow.spef _fast.spef) \
	  -- env $(3) EXTRACT=6_1_eco RCX_RULES=$$(KIT_DIR)/rcx_patterns.rules $$(OPENROAD) flow/scripts/extract.tcl
	@$$(STAGE) --name eco-final-$(1) --stamp $(2)/stamps/eco_final --log $(2)/logs/6_2_eco.log \
	  --input $(2)/6_1_eco.odb $$(addprefix --input $(2)/6_1_eco,_slow.spef _fast.spef) --input $(4) \
	  --input flow/scripts/eco.tcl $$(addprefix --input ,$$(COMMON_TCL) $$(ECO_TCL_$(1)) $(5)) $$(addprefix --output $(2)/6_final.,odb def v) \
	  -- env $(3) ECO_FROM=6_1_eco ECO_TO=6_final $$(OPENROAD) flow/scripts/eco.tcl
	@$$(STAGE) --name extract-final-$(1) --stamp $(2)/stamps/extract_final --log $(2)/logs/6_extract.log \
	  --input $(2)/6_final.odb --input $(4) $$(addprefix --input ,$$(EXTRACT_TCL) $$(COMMON_TCL) $(5)) \
	  $$(addprefix --output $(2)/6_final,.spef _slow.spef _fast.spef) \
	  -- env $(3) EXTRACT=6_final RCX_RULES=$$(KIT_DIR)/rcx_patterns.rules $$(OPENROAD) flow/scripts/extract.tcl
	@$$(STAGE) --name gds-$(1) --stamp $(2)/stamps/gds --log $(2)/logs/6_gds.log \
	  --input $(2)/6_final.def --input flow/scripts/gds.py $$(addprefix --input ,$$(KLAYOUT_FILES) $(6) $(7)) \
	  --output $(2)/6_final.gds \
	  -- $$(PYTHON_EXE) flow/scripts/gds.py --design $$(DESIGN_$(1)) --def $(2)/6_final.def \
	  --lyt $$(KIT_DIR)/sg13g2.lyt --map $$(KIT_DIR)/sg13g2.map --allow-empty '$$(SRAM_EMPTY_CELLS)' \
	  $$(addprefix --lef ,$$(KIT_DIR)/lef/sg13g2_tech.lef $$(KIT_DIR)/lef/sg13g2_stdcell.lef $(6)) \
	  $$(addprefix --gds ,$$(KIT_DIR)/gds/sg13g2_stdcell.gds $(7)) \
	  --out $(2)/6_final.gds
	@$$(STAGE) --name image-final-$(1) --stamp $(2)/stamps/image_final --log $(2)/logs/6_image.log \
	  --input $(2)/6_final.odb --input flow/scripts/image.tcl --output $(2)/reports/6_final.png \
	  -- env $(3) IMAGE=6_final QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/scripts/image.tcl
endef

DESIGN_partition = lpd_partition
DESIGN_top = lpd_top

# Detailed routing of the partition with its antenna round took 17 minutes at 4 threads.
# The ECO stage repairs what extraction of the routed database shows and writes the final views. It runs
# twice, since the nets that its first round routes again move the slack it repaired: at the top a clock
# gate's enable went from met to -0.063 ns. Extraction runs in sessions of its own, since it changes the
# routed wires in memory.
# The top's ECO rounds balance its clock on the extracted wires first (clock_balance_top.tcl).
ECO_TCL_partition =
ECO_TCL_top = flow/scripts/clock_balance_top.tcl flow/scripts/clock_top_procs.tcl flow/scripts/clock_procs.tcl
EXTRACT_TCL = flow/scripts/extract.tcl flow/scripts/report_stage.tcl flow/scripts/report_clock.tcl \
	flow/scripts/report_clock_nets.tcl $(BANDS_TCL)

$(eval $(call route_stages,partition,$(PARTITION_DIR),$(PARTITION_ENV),$(PARTITION_SDC),,$(call sram_lef,$(PARTITION_MACROS)),$(call sram_gds,$(PARTITION_MACROS))))

# One session for each corner, since with several loaded the fast view gets the slow clock-to-output. The
# views come from the routed database. VIEW_SOURCE=4_cts gives views with the built tree before routing.
VIEW_SOURCE ?= 6_final
abstract-partition: $(if $(filter 6_final,$(VIEW_SOURCE)),final-partition,cts-partition)
	@$(STAGE) --name abstract-partition --stamp $(PARTITION_DIR)/stamps/abstract --log $(PARTITION_DIR)/logs/6_abstract.log \
	  --input $(PARTITION_DIR)/$(VIEW_SOURCE).odb $(if $(filter 6_final,$(VIEW_SOURCE)),$(addprefix --input $(PARTITION_DIR)/6_final,.spef _slow.spef _fast.spef)) \
	  --input $(PARTITION_SDC) --input flow/scripts/abstract.tcl \
	  --input flow/scripts/abstract.sh --input flow/scripts/lef_antenna.py --input flow/scripts/lib_check_margins.py $(addprefix --input ,$(COMMON_TCL)) \
	  $(addprefix --output ,$(ABSTRACT_FILES)) \
	  -- env $(PARTITION_ENV) LPD_TIMING_VIEWS=1 VIEW_SOURCE=$(VIEW_SOURCE) OPENROAD="$(OPENROAD)" PYTHON_EXE=$(PYTHON_EXE) \
	  CELL_LEFS="$(KIT_DIR)/lef/sg13g2_stdcell.lef $(call sram_lef,$(PARTITION_MACROS))" sh flow/scripts/abstract.sh

# TOP
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lpd_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_DIR)/orfs PARTITION_DIR=$(CURDIR)/$(PARTITION_DIR)$(if $(SOURCE_ROOT), LPD_ROOT=$(CURDIR)/$(SOURCE_ROOT))

synth-top: tech abstract-partition
	@$(STAGE) --name synth-top --stamp $(TOP_DIR)/stamps/synth --log $(TOP_DIR)/logs/1_synth.log \
	  $(addprefix --input $(SOURCE_PREFIX),$(shell $(PYTHON_EXE) flow/scripts/design_files.py $(SOURCE_PREFIX)designs/lpd_top.json)) \
	  --input $(SOURCE_PREFIX)designs/lpd_top.json --input flow/lpd_top/config.mk --input flow/kit.mk $(addprefix --input ,$(ABSTRACT_FILES)) \
	  --input $(TOP_SDC) --input flow/scripts/synth.sh --input flow/scripts/synth_cells.py $(addprefix --input ,$(TECH_FILES)) \
	  --output $(TOP_DIR)/1_synth.odb \
	  -- sh flow/scripts/synth.sh "$(TOP_ORFS)" lpd_top $(TOP_DIR)

floorplan-top: synth-top
	@$(STAGE) --name floorplan-top --stamp $(TOP_DIR)/stamps/floorplan --log $(TOP_DIR)/logs/2_floorplan.log \
	  --input $(TOP_DIR)/1_synth.odb --input $(TOP_SDC) --input flow/scripts/floorplan_top.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) $(addprefix --input ,$(ABSTRACT_FILES)) --output $(TOP_DIR)/2_floorplan.odb \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/floorplan_top.tcl

scan-top: floorplan-top
	@$(STAGE) --name scan-top --stamp $(TOP_DIR)/stamps/scan --log $(TOP_DIR)/logs/2_scan.log \
	  --input $(TOP_DIR)/2_floorplan.odb --input $(TOP_SDC) --input flow/scripts/scan.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) $(addprefix --input ,$(ABSTRACT_FILES)) --output $(TOP_DIR)/2_scan.odb \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/scan.tcl

pdn-top: scan-top
	@$(STAGE) --name pdn-top --stamp $(TOP_DIR)/stamps/pdn --log $(TOP_DIR)/logs/2_pdn.log \
	  --input $(TOP_DIR)/2_scan.odb --input $(TOP_SDC) --input flow/scripts/pdn_top.tcl --input flow/scripts/check_supply_overlap.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) $(addprefix --input ,$(ABSTRACT_FILES)) --output $(TOP_DIR)/2_pdn.odb \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/pdn_top.tcl

place-top: pdn-top
	@$(STAGE) --name place-top --stamp $(TOP_DIR)/stamps/place --log $(TOP_DIR)/logs/3_place.log \
	  --input $(TOP_DIR)/2_pdn.odb --input $(TOP_SDC) --input flow/scripts/place.tcl \
	  --input flow/scripts/report_stage.tcl --input flow/scripts/pins_lpd_top.tcl --input flow/scripts/scan_stitch.tcl $(addprefix --input ,$(SPARES_TCL)) \
	  $(addprefix --input ,$(COMMON_TCL)) $(addprefix --input ,$(ABSTRACT_FILES)) \
	  --output $(TOP_DIR)/3_place.odb \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl
	@$(STAGE) --name image-top --stamp $(TOP_DIR)/stamps/image --log $(TOP_DIR)/logs/3_image.log \
	  --input $(TOP_DIR)/3_place.odb --input flow/scripts/image.tcl --output $(TOP_DIR)/reports/3_place.png \
	  -- env $(TOP_ENV) IMAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/image.tcl

cts-top: place-top
	@$(STAGE) --name cts-top --stamp $(TOP_DIR)/stamps/cts --log $(TOP_DIR)/logs/4_cts.log \
	  --input $(TOP_DIR)/3_place.odb --input $(TOP_SDC) --input flow/scripts/cts_top.tcl --input flow/scripts/cts_far_sinks.tcl --input flow/scripts/clock_procs.tcl \
	  --input flow/scripts/clock_top_procs.tcl --input flow/scripts/clock_balance_top.tcl --input flow/scripts/report_clock_top.tcl \
	  --input flow/scripts/report_stage.tcl $(addprefix --input ,$(COMMON_TCL)) $(addprefix --input ,$(ABSTRACT_FILES)) \
	  --output $(TOP_DIR)/4_cts.odb \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/cts_top.tcl

# The top routes with the partition's routed views, and its GDS takes the partition's own.
$(eval $(call route_stages,top,$(TOP_DIR),$(TOP_ENV),$(TOP_SDC),$(ABSTRACT_FILES),$(call sram_lef,$(TOP_MACROS)) $(ABSTRACT_DIR)/lpd_partition.lef,$(call sram_gds,$(TOP_MACROS)) $(PARTITION_DIR)/6_final.gds))

# CI
# The flow through global placement of the partition, held to the checks that a placed block must pass.
ci-place: place-partition
	@$(STAGE) --name ci-place --stamp $(PARTITION_DIR)/stamps/ci_place --log $(PARTITION_DIR)/logs/ci_place.log \
	  --input $(PARTITION_DIR)/3_place.odb --input $(PARTITION_SDC) --input flow/scripts/check_place.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) --output $(PARTITION_DIR)/reports/ci_place.txt \
	  -- env $(PARTITION_ENV) $(OPENROAD) flow/scripts/check_place.tcl
	@cat $(PARTITION_DIR)/reports/ci_place.txt

clean-partition:
	rm -rf $(PARTITION_DIR)

clean-top:
	rm -rf $(TOP_DIR)

# Shows that each check of ci-place fails on a database or SDC with one fault.
ci-place-selftest: place-partition
	@$(STAGE) --name ci-place-selftest --stamp $(PARTITION_DIR)/stamps/ci_place_selftest --log $(PARTITION_DIR)/logs/ci_place_selftest.log \
	  --input $(PARTITION_DIR)/3_place.odb --input $(PARTITION_SDC) --input flow/scripts/check_place.tcl \
	  --input flow/scripts/check_place_faults.tcl --input flow/scripts/check_place_selftest.sh $(addprefix --input ,$(COMMON_TCL)) \
	  -- env $(PARTITION_ENV) OPENROAD="$(OPENROAD)" sh flow/scripts/check_place_selftest.sh
	@cat $(PARTITION_DIR)/logs/ci_place_selftest.log

# The same checks on the placed top.
check-place-top: place-top
	@$(STAGE) --name check-place-top --stamp $(TOP_DIR)/stamps/check_place --log $(TOP_DIR)/logs/check_place.log \
	  --input $(TOP_DIR)/3_place.odb --input $(TOP_SDC) --input flow/scripts/check_place.tcl \
	  $(addprefix --input ,$(COMMON_TCL)) $(addprefix --input ,$(ABSTRACT_FILES)) --output $(TOP_DIR)/reports/ci_place.txt \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/check_place.tcl
	@cat $(TOP_DIR)/reports/ci_place.txt

# Check, view and simulation targets, one file a subject
include $(sort $(wildcard mk/*.mk))
