# CLOCK PICTURES
# Each level's clock nets on its final layout, for the run records.
.PHONY: image-clock-partition image-clock-top

image-clock-partition:
	@$(STAGE) --name image-clock-partition --stamp $(PARTITION_DIR)/stamps/image_clock --log $(PARTITION_DIR)/logs/6_image_clock.log \
	  --input $(PARTITION_DIR)/6_final.odb --input flow/scripts/image_clock.tcl --output $(PARTITION_DIR)/reports/6_final_clock.png \
	  -- env BUILD=$(PARTITION_DIR) IMAGE_OUTPUT=$(PARTITION_DIR)/reports/6_final_clock.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/image_clock.tcl

image-clock-top:
	@$(STAGE) --name image-clock-top --stamp $(TOP_DIR)/stamps/image_clock --log $(TOP_DIR)/logs/6_image_clock.log \
	  --input $(TOP_DIR)/6_final.odb --input flow/scripts/image_clock.tcl --output $(TOP_DIR)/reports/6_final_clock.png \
	  -- env BUILD=$(TOP_DIR) IMAGE_OUTPUT=$(TOP_DIR)/reports/6_final_clock.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/image_clock.tcl
