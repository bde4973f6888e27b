# Flow settings of the ECO stages

# Release settings
include $(FLOW_DIR)/config.mk

ECO_DIR := $(FLOW_DIR)/eco

# Setup margin of the repairs on the new logic
# Global routes read the output stage's paths up to about 20 ps better than extraction.
export ECO_SETUP_MARGIN = 20

# Density of the placement of the new cells, that of the release's placement
export ECO_PLACE_DENSITY = $(PLACE_DENSITY)

# Run one ECO stage script with the flow's settings
.PHONY: eco-stage
eco-stage:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(ECO_DIR)/$(ECO_STAGE).tcl > $(LOG_DIR)/$(ECO_STAGE).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(ECO_STAGE).log; exit 1; }
	@grep '^eco:' $(LOG_DIR)/$(ECO_STAGE).log || true
