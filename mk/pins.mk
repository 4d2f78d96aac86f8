# PIN SIDES
PIN_SIDES_DIR = build/pin_sides
PIN_SIDES_TOP_ODB ?= $(TOP_DIR)/6_final.odb

.PHONY: pin-sides-top pin-sides-bad

pin-sides-top:
	@mkdir -p $(PIN_SIDES_DIR)
	PIN_SIDES_ODB=$(PIN_SIDES_TOP_ODB) $(CHECK_OPENROAD) flow/check/pin_sides.tcl > $(PIN_SIDES_DIR)/lpd_top.log 2>&1 \
	    || { cat $(PIN_SIDES_DIR)/lpd_top.log; exit 1; }
	cat $(PIN_SIDES_DIR)/lpd_top.log
	grep -q "^pin sides PASS$$" $(PIN_SIDES_DIR)/lpd_top.log

# The check must fail on a copy of the final top with laser_shot moved to the north edge on Metal4,
# photon_valid[0] on Metal5, event_ready without a pin, test_mode removed and a port that no rule names
pin-sides-bad:
	@mkdir -p $(PIN_SIDES_DIR)
	CASE_SOURCE=$(PIN_SIDES_TOP_ODB) CASE_OUTPUT=$(PIN_SIDES_DIR)/pin_sides_bad.odb $(CHECK_OPENROAD) tests/cases/pin_sides_bad.tcl \
	    > $(PIN_SIDES_DIR)/bad_case.log 2>&1
	! PIN_SIDES_ODB=$(PIN_SIDES_DIR)/pin_sides_bad.odb $(CHECK_OPENROAD) flow/check/pin_sides.tcl > $(PIN_SIDES_DIR)/bad.log 2>&1
	cat $(PIN_SIDES_DIR)/bad.log
	grep -q "^      laser_shot: on the north edge, planned east" $(PIN_SIDES_DIR)/bad.log
	grep -q "^      laser_shot: shape on Metal4, planned Metal3" $(PIN_SIDES_DIR)/bad.log
	grep -q "^      photon_valid\[0\]: shape on Metal5, planned Metal4" $(PIN_SIDES_DIR)/bad.log
	grep -q "^      event_ready: no pin shape" $(PIN_SIDES_DIR)/bad.log
	grep -q "^      test_mode: missing from the database" $(PIN_SIDES_DIR)/bad.log
	grep -q "^FAIL  no_rule: ports on no rule: 1" $(PIN_SIDES_DIR)/bad.log
	grep -q "^pin sides FAIL$$" $(PIN_SIDES_DIR)/bad.log
