# PER-LAYER RC FIT
# Fits the layer RC to the OpenRCX extraction of the routed partition and rewrites flow/tech/layer_rc_fit.tsv,
# which make tech reads. It reads the partition's final views as they stand and builds none, so it stays
# out of CI. Run make tech after it.
RC_FIT_DIR = build/rc_fit

.PHONY: rc-fit

rc-fit:
	@$(STAGE) --name rc-fit-nets --stamp $(RC_FIT_DIR)/stamps/nets --log $(RC_FIT_DIR)/nets.log \
	  --input $(PARTITION_DIR)/6_final.odb --input $(PARTITION_DIR)/6_final_slow.spef --input $(PARTITION_SDC) \
	  --input flow/tech/rc_fit.tcl $(addprefix --input ,$(COMMON_TCL)) --output $(RC_FIT_DIR)/net_rc.csv \
	  -- env $(PARTITION_ENV) RC_FIT_DIR=$(RC_FIT_DIR) $(OPENROAD) flow/tech/rc_fit.tcl
	@$(STAGE) --name rc-fit --stamp $(RC_FIT_DIR)/stamps/fit --log $(RC_FIT_DIR)/fit.log \
	  --input $(RC_FIT_DIR)/net_rc.csv --input flow/tech/rc_fit.py --input flow/tech/generate.py \
	  --input $(KIT_DIR)/lef/sg13g2_tech.lef \
	  --output $(RC_FIT_DIR)/layer_rc_fit.tsv --output $(RC_FIT_DIR)/fit.txt \
	  -- $(PYTHON_EXE) flow/tech/rc_fit.py $(RC_FIT_DIR)/net_rc.csv $(RC_FIT_DIR)/layer_rc_fit.tsv $(RC_FIT_DIR)/fit.txt
	cp $(RC_FIT_DIR)/layer_rc_fit.tsv flow/tech/layer_rc_fit.tsv
	@cat $(RC_FIT_DIR)/fit.txt
