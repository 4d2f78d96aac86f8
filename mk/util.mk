# UTILIZATION AND OUTLINE
UTIL_DIR = build/util
UTIL_PARTITION_ODB ?= $(PARTITION_DIR)/6_final.odb
UTIL_TOP_ODB ?= $(TOP_DIR)/6_final.odb

.PHONY: util-partition util-top util-bad

util-partition:
	UTIL_ODB=$(UTIL_PARTITION_ODB) UTIL_REPORT=$(UTIL_DIR)/lpd_partition.txt $(OPENROAD) flow/check/utilization.tcl

util-top:
	UTIL_ODB=$(UTIL_TOP_ODB) UTIL_REPORT=$(UTIL_DIR)/lpd_top.txt $(OPENROAD) flow/check/utilization.tcl

# The check must fail on the partition's floorplan, which has no scan cells, buffers or tree yet, and on
# a copy of the placed top with one channel 10 um too wide.
util-bad:
	! UTIL_ODB=$(PARTITION_DIR)/2_floorplan.odb UTIL_REPORT=$(UTIL_DIR)/bad_floorplan.txt $(OPENROAD) flow/check/utilization.tcl \
	    > $(UTIL_DIR)/bad_floorplan.log 2>&1
	grep -q "^FAIL  utilization" $(UTIL_DIR)/bad_floorplan.txt
	CASE_SOURCE=$(TOP_DIR)/3_place.odb CASE_OUTPUT=$(UTIL_DIR)/wide_channel.odb $(OPENROAD) tests/cases/util_wide_channel.tcl \
	    > $(UTIL_DIR)/wide_channel_case.log 2>&1
	! UTIL_ODB=$(UTIL_DIR)/wide_channel.odb UTIL_REPORT=$(UTIL_DIR)/bad_channel.txt $(OPENROAD) flow/check/utilization.tcl \
	    > $(UTIL_DIR)/bad_channel.log 2>&1
	grep -q "^FAIL  channel: u_partition2 to u_partition3, 40.00 um" $(UTIL_DIR)/bad_channel.txt
	grep "^FAIL" $(UTIL_DIR)/bad_floorplan.txt $(UTIL_DIR)/bad_channel.txt
