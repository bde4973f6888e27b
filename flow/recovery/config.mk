# Flow settings of the recovery stages

# Release settings
include $(FLOW_DIR)/config.mk

# Run one recovery stage script with the flow's settings
.PHONY: recovery-stage
recovery-stage:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(RECOVERY_SCRIPT) > $(LOG_DIR)/$(basename $(notdir $(RECOVERY_SCRIPT))).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(basename $(notdir $(RECOVERY_SCRIPT))).log; exit 1; }
	@grep '^\(eco\|recovery\):' $(LOG_DIR)/$(basename $(notdir $(RECOVERY_SCRIPT))).log || true
