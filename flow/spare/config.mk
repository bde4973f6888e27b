# Flow settings of the spare cell stages

# Release settings
include $(FLOW_DIR)/config.mk

# Run one spare cell stage script with the flow's settings
.PHONY: spare-stage
spare-stage:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(SPARE_SCRIPT) > $(LOG_DIR)/$(basename $(notdir $(SPARE_SCRIPT))).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(basename $(notdir $(SPARE_SCRIPT))).log; exit 1; }
	@grep '^\(eco\|spare\):' $(LOG_DIR)/$(basename $(notdir $(SPARE_SCRIPT))).log || true
