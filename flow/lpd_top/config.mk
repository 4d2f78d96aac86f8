include $(LPD_ROOT)/flow/kit.mk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lpd_top
export DESIGN_NICKNAME = lpd_top

# SOURCES
# The partition is hardened on its own and comes in as a black box from its abstract's Liberty, so its
# own sources, and the two-port SRAM wrapper that only it uses, are left out.
PARTITION_ONLY = rtl/lpd_partition%.sv rtl/lpd_sram_2p_256x32.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(addprefix $(LPD_ROOT)/,$(filter-out $(PARTITION_ONLY),$(shell $(PYTHON_EXE) $(LPD_ROOT)/flow/scripts/design_files.py $(LPD_ROOT)/designs/lpd_top.json)))
export SDC_FILE = $(LPD_ROOT)/flow/sdc/lpd_top.func.sdc

# LIBRARIES
PARTITION_VIEWS = $(PARTITION_DIR)/abstract
export ADDITIONAL_LEFS = $(call sram_lef,$(TOP_MACROS)) $(PARTITION_VIEWS)/lpd_partition.lef
export ADDITIONAL_LIBS = $(call sram_slow_lib,$(TOP_MACROS)) $(PARTITION_VIEWS)/lpd_partition_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(TOP_MACROS)) $(PARTITION_VIEWS)/lpd_partition_slow.lib
export FAST_LIB_FILES = $(STDCELL_FAST_LIB) $(call sram_fast_lib,$(TOP_MACROS)) $(PARTITION_VIEWS)/lpd_partition_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS := $(shell grep -v '^\#' $(LPD_ROOT)/build/tech/dont_use.txt | cut -f1)

# SYNTHESIS
# The area script maps for delay on this kit, and the buffers it leaves are removed at the floorplan.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_HIERARCHICAL = 1
