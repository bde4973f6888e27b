# Release 1.6: fill_addr_ready at the fill input delay of 515 ps, a timing ECO on release 1.4

READY_NAME := eco6
READY_BUILD := $(BUILD)/$(READY_NAME)
READY_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(READY_NAME)
READY_START := $(METAL_RESULTS)
READY_CONFIG := signoff/$(TOP)_$(READY_NAME).toml
READY_SDC_FUNC := constraints/$(TOP)_$(READY_NAME)_func.sdc
READY_DIR := $(FLOW_DIR)/ready
READY_CHANGE := $(READY_DIR)/change.tsv
READY_LIST := $(READY_BUILD)/views/$(TOP)_spares.tsv
READY_DESIGN := $(READY_BUILD)/design.json

# Fill cleared around a wider cell, so that the legalizer finds free sites beside it
READY_WINDOW_X_UM := 2.0
READY_WINDOW_Y_UM := 0.6

ORFS_READY = $(ORFS_ROUTE) DESIGN_CONFIG=$(READY_DIR)/config.mk FLOW_VARIANT=$(READY_NAME)
READY_STAGE_ENV = READY_CHANGE=$(abspath $(READY_CHANGE)) READY_WINDOW_X_UM=$(READY_WINDOW_X_UM) \
  READY_WINDOW_Y_UM=$(READY_WINDOW_Y_UM) READY_RESIZED=$(abspath $(READY_BUILD))/resized.tsv \
  READY_MOVED=$(abspath $(READY_BUILD))/moved.tsv READY_TOUCHED=$(abspath $(READY_BUILD))/touched_nets.txt

.PHONY: ready-stage-edit ready-stage-route ready-stage-finish ready-gds ready-layout ready-paths ready-list

# Start from release 1.4's routed layout
# The layout's own constraints take the fill input delay for fill_addr_ready. The written SDC holds
# one maximum input delay line for the port, and the stage stops if that is not so.
$(READY_RESULTS)/7_0_start.odb: $(READY_START)/6_final.def
	mkdir -p $(READY_RESULTS) $(READY_BUILD)
	sed -e '/-max .*get_ports {fill_addr_ready}/s/^set_input_delay 470.0000 /set_input_delay 515.0000 /' \
	  $(READY_START)/6_final.sdc > $(READY_RESULTS)/7_0_start.sdc
	test $$(grep -c '^set_input_delay 515.0000 .*-max .*get_ports {fill_addr_ready}' $(READY_RESULTS)/7_0_start.sdc) = 1
	cp $(READY_START)/6_final.odb $@

$(READY_RESULTS)/7_1_eco_grt.odb: $(READY_RESULTS)/7_0_start.odb $(READY_CHANGE) $(READY_DIR)/ready_edit.tcl $(READY_DIR)/config.mk
	$(READY_STAGE_ENV) $(ORFS_READY) ready-stage READY_SCRIPT=$(READY_DIR)/ready_edit.tcl

$(READY_RESULTS)/7_2_eco_route.odb: $(READY_RESULTS)/7_1_eco_grt.odb $(FLOW_DIR)/eco/eco_route.tcl
	$(READY_STAGE_ENV) $(ORFS_READY) ready-stage READY_SCRIPT=$(FLOW_DIR)/eco/eco_route.tcl

$(READY_RESULTS)/6_final.def: $(READY_RESULTS)/7_2_eco_route.odb $(FLOW_DIR)/eco/eco_finish.tcl
	$(READY_STAGE_ENV) $(ORFS_READY) ready-stage READY_SCRIPT=$(FLOW_DIR)/eco/eco_finish.tcl
	cp $(READY_START)/scan_chains.tsv $(READY_RESULTS)/scan_chains.tsv

$(READY_RESULTS)/6_final.gds: $(READY_RESULTS)/6_final.def
	$(ORFS_READY) do-gds

ready-stage-edit: $(READY_RESULTS)/7_1_eco_grt.odb
ready-stage-route: $(READY_RESULTS)/7_2_eco_route.odb
ready-stage-finish: $(READY_RESULTS)/6_final.def
ready-gds: $(READY_RESULTS)/6_final.gds

# Paths from fill_addr_ready before and after the change, one session for each mode and corner
# Both layouts are timed with the release's constraints, each from its own extraction. The change
# aims at the margin of the other inputs into clock gates, so every endpoint of the port keeps at
# least READY_SETUP_AIM ps of setup at SS in the functional mode.
READY_SETUP_AIM := 29
ready-paths: $(READY_RESULTS)/6_final.def
	@for release in $(METAL_NAME) $(READY_NAME); do \
	  results=$(FLOW_BUILD)/results/asap7/$(TOP)/$$release; out=$(READY_BUILD)/paths/$$release; \
	  mkdir -p $$out; pids=""; \
	  for mode in func shift; do for corner in slow fast; do \
	    sdc=$(abspath $(READY_SDC_FUNC)); test $$mode = shift && sdc=$(abspath $(SDC_SHIFT)); \
	    FLOW_PLATFORM=$(FLOW_PLATFORM) CORNER=$$corner MODE=$$mode INPUT_PORT=fill_addr_ready PATH_DIR=$$out \
	    LAYOUT_ODB=$$results/6_final.odb LAYOUT_SPEF=$$results/6_final.spef MODE_SDC=$$sdc \
	    $(OPENROAD_EXE) -no_splash -exit -threads 2 $(READY_DIR)/input_paths.tcl > $$out/paths_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  sed -n "s/^ready: /ready: $$release, /p" $$out/paths_*.log; \
	  test $$failed = 0 || { echo "ready: FAIL a path session failed, logs in $$out"; exit 1; }; \
	done
	python3 $(READY_DIR)/path_table.py --before $(READY_BUILD)/paths/$(METAL_NAME) --after $(READY_BUILD)/paths/$(READY_NAME) \
	  --setup-aim $(READY_SETUP_AIM) --out $(READY_BUILD)/paths/table.rst

# Spare list of release 1.6: release 1.4's spares, none more used
$(READY_LIST): $(READY_RESULTS)/6_final.def $(SPARE_PLACEMENT) $(METAL_EDITS) $(SPARE_DIR)/spare_list.py
	mkdir -p $(dir $@)
	python3 $(SPARE_DIR)/spare_list.py --def $(READY_RESULTS)/6_final.def --placement $(SPARE_PLACEMENT) \
	  --edits $(METAL_EDITS) --release 1.6 --out $@

ready-list: $(READY_LIST)

# Slack tables of the changed layout, with the release's constraints
$(READY_BUILD)/final/pins_func_slow.tsv: SDC_FUNC := $(READY_SDC_FUNC)
$(READY_BUILD)/final/pins_func_slow.tsv: $(READY_RESULTS)/6_final.def $(RECOVERY_DIR)/slack_table.tcl $(READY_SDC_FUNC)
	$(call recovery-tables,$(READY_RESULTS),$(READY_BUILD)/final,$(READY_RESULTS)/6_final.spef,$(READY_RESULTS)/6_final.spef)

# Spares against release 1.3's plan and release 1.4's edits, and worst slacks against release 1.4's
# Release 1.4's tables hold fill_addr_ready to 470 ps, so every worst slack of release 1.6 at 515
# ps must stay within the bar of release 1.4's as signed off.
READY_WORST_CHANGE := 0.5
.PHONY: ready-check
ready-check: $(READY_BUILD)/final/pins_func_slow.tsv $(METAL_BUILD)/final/pins_func_slow.tsv $(READY_LIST)
	python3 $(SPARE_DIR)/spare_check.py --def $(READY_RESULTS)/6_final.def --lef $(SPARE_LEFS) \
	  --placement $(SPARE_PLACEMENT) --list $(READY_LIST) --chains $(READY_RESULTS)/scan_chains.tsv \
	  --tie-loads $(SPARE_TIE_LOADS) --start-tables $(METAL_BUILD)/final --final-tables $(READY_BUILD)/final \
	  --worst-change $(READY_WORST_CHANGE) --edits $(METAL_EDITS)

# Layout of release 1.6 from release 1.4's
.PHONY: ready-layout
ready-layout: metal-layout
	$(MAKE) ready-design
	$(MAKE) ready-gds
	$(MAKE) ready-check

# Checks of the changed layout that sign-off leaves to the project, as for release 1.4
# The RTL is release 1.4's patched copy, and the constraints are the release's own. The floorplan
# check reads a placed layout, before fill, so the final layout's floorplan and scan are held by the
# frozen table, the rules report and the spare check's scan coverage instead.
READY_CHECK_VARS := FLOW_RESULTS=$(READY_RESULTS) CHECK_DESIGN=$(METAL_SOURCE)/design.json \
  SDC_FUNC=$(READY_SDC_FUNC) RULES_REPORT=$(FLOW_BUILD)/reports/rules_$(READY_NAME).txt RULES_SPARES=spare_ \
  VIEWS_RESULTS=$(READY_RESULTS) VIEWS_DIR=$(abspath $(READY_BUILD))/views CHECK_WORK=$(READY_BUILD)/checks \
  INSERTION_LOG=$(READY_BUILD)/checks/clock_insertion.log
READY_PROJECT_CHECKS := ready-check ready-paths rules-check clock-insertion cell-count-final \
  scan-sim scan-reset-sim xcheck-rtl metal-xcheck-synth xcheck-final power-sources views-check views-compare

# Design description of the release: release 1.4's copy, which release 1.4's layout made, with the
# release's own constraints
.PHONY: ready-design
ready-design:
	mkdir -p $(READY_BUILD)
	python3 flow/eco/eco_design.py $(METAL_SOURCE)/design.json --root $(METAL_SOURCE) --sdc $(READY_SDC_FUNC) \
	  --out $(READY_DESIGN)

.PHONY: ready-views ready-checks ready-judge ready-signoff
ready-views:
	$(MAKE) views $(READY_CHECK_VARS)
	$(MAKE) ready-list

ready-checks:
	@failed=""; \
	for check in $(READY_PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(READY_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "ready-checks: failed:$$failed"; exit 1; }; \
	echo "ready-checks: every project check of the changed layout passed"

# Sign-off of release 1.6: the command, then the project's own checks
ready-judge:
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(SIGNOFF) run $(READY_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(READY_NAME) \
	  | tee $(BUILD)/signoff/$(READY_NAME).log || true; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/signoff/$(READY_NAME).log || failed="sign-off"; \
	$(MAKE) --no-print-directory ready-checks || failed="$$failed project-checks"; \
	test -z "$$failed" || { echo "ready-judge: release 1.6 not signed off, failed: $$failed"; exit 1; }; \
	if grep -q '^SIGNOFF OPEN' $(BUILD)/signoff/$(READY_NAME).log; then \
	  echo "ready-judge: release 1.6 open, every miss is listed in signoff/pending and every project check passed"; \
	else \
	  echo "ready-judge: release 1.6 signed off"; \
	fi

ready-signoff:
	$(MAKE) ready-layout
	$(MAKE) ready-judge

# Picture of the changed region
.PHONY: ready-image
ready-image: $(READY_RESULTS)/6_final.def
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) STAGE_DEF=$(READY_RESULTS)/6_final.def \
	  READY_RESIZED=$(abspath $(READY_BUILD))/resized.tsv IMAGE_WIDTH=800 \
	  IMAGE=$(abspath $(READY_BUILD))/cube_gather_eco6.png $(IMAGE_EXE) -gui -no_splash -exit $(READY_DIR)/ready_image.tcl
