# Pictures of a level

# Both levels are drawn from their DEF by KLayout, with the cells coloured by unit. The rules live
# apart from the stage settings, so that an edit here reruns no stage.
PICTURE_FILE = doc/images/$(LEVEL)_placed.png
ROUTED_PICTURE_FILE = doc/images/$(LEVEL)_routed.png
PICTURE_SCRIPT = flow/lib/layout_picture.py
.PHONY: picture routed-picture

picture: $(PICTURE_FILE)
routed-picture: $(ROUTED_PICTURE_FILE)

$(PICTURE_FILE): $(BUILD_DIR)/place.def $(PICTURE_SCRIPT)
	@echo "[$(LEVEL)] picture"
	@mkdir -p $(@D)
	@PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEF="$(SC_LEF)" PICTURE_LEVEL=$(LEVEL) klayout -zz -r $(PICTURE_SCRIPT) 2>&1 \
	  | tee $(LOG_DIR)/picture.log | $(PROGRESS)

$(ROUTED_PICTURE_FILE): $(BUILD_DIR)/final.def $(PICTURE_SCRIPT)
	@echo "[$(LEVEL)] routed picture"
	@mkdir -p $(@D)
	@PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEF="$(SC_LEF)" PICTURE_LEVEL=$(LEVEL) klayout -zz -r $(PICTURE_SCRIPT) 2>&1 \
	  | tee $(LOG_DIR)/routed_picture.log | $(PROGRESS)
