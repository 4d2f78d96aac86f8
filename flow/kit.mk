KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

STDCELL_SLOW_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAM views by macro name
sram_lef = $(foreach macro,$(1),$(SRAM_DIR)/lef/$(macro).lef)
sram_slow_lib = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
sram_fast_lib = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
sram_typ_lib = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

PARTITION_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
