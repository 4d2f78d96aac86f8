# SPARE CELLS
SPARES_DIR ?= build/spares

.PHONY: spares-partition spares-top spares-bad

spares-partition:
	@mkdir -p $(SPARES_DIR)
	SPARES_ODB=$(PARTITION_DIR)/6_final.odb SPARES_LIST=$(PARTITION_DIR)/reports/3_spares.txt \
	  $(CHECK_OPENROAD) flow/check/spares.tcl > $(SPARES_DIR)/lpd_partition.txt 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(SPARES_DIR)/lpd_partition.txt; exit $$status

spares-top:
	@mkdir -p $(SPARES_DIR)
	SPARES_ODB=$(TOP_DIR)/6_final.odb SPARES_LIST=$(TOP_DIR)/reports/3_spares.txt \
	  $(CHECK_OPENROAD) flow/check/spares.tcl > $(SPARES_DIR)/lpd_top.txt 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(SPARES_DIR)/lpd_top.txt; exit $$status

# The check must fail on a copy of the final partition with one spare gate removed and one spare flop moved
spares-bad:
	@mkdir -p $(SPARES_DIR)
	CASE_SOURCE=$(PARTITION_DIR)/6_final.odb CASE_OUTPUT=$(SPARES_DIR)/spares_bad.odb $(CHECK_OPENROAD) tests/cases/spares_bad.tcl \
	  > $(SPARES_DIR)/bad_case.log 2>&1
	! SPARES_ODB=$(SPARES_DIR)/spares_bad.odb SPARES_LIST=$(PARTITION_DIR)/reports/3_spares.txt \
	  $(CHECK_OPENROAD) flow/check/spares.tcl > $(SPARES_DIR)/bad.txt 2>&1
	grep "^FAIL" $(SPARES_DIR)/bad.txt
	grep -q "^FAIL  spare1_gate1_nand2_2 is gone" $(SPARES_DIR)/bad.txt
	grep -q "^FAIL  spare2_flop stands at" $(SPARES_DIR)/bad.txt
