include $(LPD_ROOT)/flow/kit.mk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lpd_partition
export DESIGN_NICKNAME = lpd_partition

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(addprefix $(LPD_ROOT)/,$(shell $(PYTHON_EXE) $(LPD_ROOT)/flow/scripts/design_files.py $(LPD_ROOT)/designs/lpd_partition.json))
export VERILOG_TOP_PARAMS = CANDIDATE_DEPTH $(CANDIDATE_DEPTH)
export SDC_FILE = $(LPD_ROOT)/flow/sdc/lpd_partition.func.sdc

# LIBRARIES
export ADDITIONAL_LEFS = $(call sram_lef,$(PARTITION_MACROS))
export ADDITIONAL_LIBS = $(call sram_slow_lib,$(PARTITION_MACROS))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(PARTITION_MACROS))
export FAST_LIB_FILES = $(STDCELL_FAST_LIB) $(call sram_fast_lib,$(PARTITION_MACROS))
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS := $(shell grep -v '^\#' $(LPD_ROOT)/build/tech/dont_use.txt | cut -f1)

# SYNTHESIS
# The area script maps for delay on this kit, and the buffers it leaves are removed at the floorplan.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_HIERARCHICAL = 1
