# Flow settings of the metal-only change

# Release settings
include $(FLOW_DIR)/config.mk

# Run one stage script of the change with the flow's settings
.PHONY: metal-stage
metal-stage:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(METAL_SCRIPT) > $(LOG_DIR)/$(basename $(notdir $(METAL_SCRIPT))).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(basename $(notdir $(METAL_SCRIPT))).log; exit 1; }
	@grep '^\(eco\|metal\):' $(LOG_DIR)/$(basename $(notdir $(METAL_SCRIPT))).log || true
