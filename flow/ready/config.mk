# Flow settings of release 1.6

# Release settings
include $(FLOW_DIR)/config.mk

# Run one stage script of the change with the flow's settings
.PHONY: ready-stage
ready-stage:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(READY_SCRIPT) > $(LOG_DIR)/$(basename $(notdir $(READY_SCRIPT))).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(basename $(notdir $(READY_SCRIPT))).log; exit 1; }
	@grep '^\(eco\|ready\):' $(LOG_DIR)/$(basename $(notdir $(READY_SCRIPT))).log || true
