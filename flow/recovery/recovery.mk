# Release 1.2: area and power recovery on the routed layout of release 1.1

RECOVERY_NAME := eco2
RECOVERY_BUILD := $(BUILD)/$(RECOVERY_NAME)
RECOVERY_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(RECOVERY_NAME)
RECOVERY_CONFIG := signoff/$(TOP)_$(RECOVERY_NAME).toml
RECOVERY_START := $(ECO_RESULTS)
RECOVERY_DIR := $(FLOW_DIR)/recovery
RECOVERY_LEFS := $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SRAM_MACROS:%=$(FLOW_PLATFORM)/lef/%.lef)

ORFS_RECOVERY = $(ORFS_ROUTE) DESIGN_CONFIG=$(RECOVERY_DIR)/config.mk FLOW_VARIANT=$(RECOVERY_NAME)

# Guards of the stage's timer against sign-off
# The stage times the layout from its own extraction. On the routed layouts of releases 1.0 and 1.1
# it read setup at SS up to 10.5 ps better than sign-off at some endpoint, and hold at FF up to 11.1
# ps better at a data input, 7.9 at a scan input, 7.0 between registers and 6.7 at an SRAM input
# (run record Release 1.2, Guards). A changed path keeps release 1.1's worst sign-off setup slack,
# 26.8 ps, plus the setup guard of 11 ps, and a removed hold buffer leaves every path through it at
# least its class's hold guard. A hold buffer's driver keeps 20 ps more than the floor, because it
# takes over the buffer's loads and wire.
RECOVERY_SETUP_FLOOR := 38
RECOVERY_DRIVER_MARGIN := 20

# A driver that takes over a removed buffer's loads stays under 85% of its load limit, since the
# merged net is routed anew. Without it, two hold buffers were left driving the write data of four
# tag SRAMs at 35 fF, over their limit of 23 fF.
RECOVERY_LOAD_SHARE := 0.85

# Each removal is charged 2 ps of hold beyond its buffer's delay, because the merged net is routed
# anew. Without it, one data input ended 0.2 ps under its guard. Cells and drivers within 100 ps of
# the scan shift mode's worst setup slack are left alone, since the threshold session and the
# floor time the functional mode alone.
RECOVERY_REMOVAL_ALLOWANCE := 2
RECOVERY_SHIFT_MARGIN := 100
RECOVERY_HOLD_GUARDS := --hold-guard "scan hops" 8 --hold-guard "register to register" 7 \
  --hold-guard "data inputs" 12 --hold-guard "scan inputs" 8 --hold-guard "SRAM inputs" 7 --hold-guard others 12

RECOVERY_PLAN_ARGS = --netlist $(RECOVERY_START)/6_final.v --lef $(RECOVERY_LEFS) --dont-use $(foreach pattern,$(FLOW_DONT_USE),'$(pattern)') \
  $(RECOVERY_HOLD_GUARDS) --setup-floor $(RECOVERY_SETUP_FLOOR) --driver-setup-margin $(RECOVERY_DRIVER_MARGIN) \
  --load-share $(RECOVERY_LOAD_SHARE) --removal-allowance $(RECOVERY_REMOVAL_ALLOWANCE) \
  --shift-margin $(RECOVERY_SHIFT_MARGIN)

RECOVERY_SESSION = FLOW_PLATFORM=$(FLOW_PLATFORM) $(OPENROAD_EXE) -no_splash -exit -threads 2

.PHONY: recovery-tables recovery-plan recovery-layout recovery-check recovery-gds

# Slack tables of a layout, one session for each mode and corner, four side by side
# $(1): layout folder, $(2): tables folder, $(3) and $(4): parasitics at SS and at FF
define recovery-tables
	mkdir -p $(2)
	@pids=""; for mode in func shift; do for corner in slow fast; do \
	  spef=$(strip $(3)); test $$corner = fast && spef=$(strip $(4)); \
	  sdc=$(abspath $(SDC_FUNC)); test $$mode = shift && sdc=$(abspath $(SDC_SHIFT)); \
	  CORNER=$$corner MODE=$$mode LAYOUT_ODB=$(1)/6_final.odb LAYOUT_SPEF=$$spef \
	  MODE_SDC=$$sdc SLACK_TABLE=$(2)/pins_$${mode}_$$corner.tsv \
	  HOLD_PATHS=$(2)/hold_$${mode}_$$corner.tsv LIMITS_TABLE=$(2)/limits_$${mode}_$$corner.tsv \
	  $(RECOVERY_SESSION) $(RECOVERY_DIR)/slack_table.tcl \
	    > $(2)/slack_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^recovery:' $(2)/slack_*.log; \
	test $$failed = 0 || { echo "recovery: FAIL a slack table session failed, logs in $(2)"; exit 1; }
endef

# The final stage writes the database, netlist and parasitics with the DEF.
$(RECOVERY_BUILD)/start/pins_func_slow.tsv: $(RECOVERY_START)/6_final.def $(RECOVERY_DIR)/slack_table.tcl \
  $(SDC_FUNC) $(SDC_SHIFT)
	$(call recovery-tables,$(RECOVERY_START),$(RECOVERY_BUILD)/start,$(RECOVERY_START)/6_final.spef,\
	  $(RECOVERY_START)/6_final.spef)

recovery-tables: $(RECOVERY_BUILD)/start/pins_func_slow.tsv

# Hold buffers to remove and cells that could change threshold voltage
# The hold buffers' power is left to the diagnosis, since release 1.1's sign-off run may be under
# way beside this stage.
$(RECOVERY_BUILD)/removals.tsv: $(RECOVERY_BUILD)/start/pins_func_slow.tsv $(RECOVERY_DIR)/plan.py $(RECOVERY_DIR)/recovery.mk
	python3 $(RECOVERY_DIR)/plan.py --tables $(RECOVERY_BUILD)/start $(RECOVERY_PLAN_ARGS) \
	  --removals $@ --candidates $(RECOVERY_BUILD)/candidates.tsv --summary $(RECOVERY_BUILD)/summary.tsv \
	  --endpoints $(RECOVERY_BUILD)/endpoints.tsv

# Threshold voltage changes, chosen at SS in the functional mode
$(RECOVERY_BUILD)/swaps.tsv: $(RECOVERY_BUILD)/removals.tsv $(RECOVERY_DIR)/threshold.tcl
	RECOVERY_SETUP_FLOOR=$(RECOVERY_SETUP_FLOOR) LAYOUT_ODB=$(RECOVERY_START)/6_final.odb \
	  LAYOUT_SPEF=$(RECOVERY_START)/6_final.spef MODE_SDC=$(abspath $(SDC_FUNC)) \
	  RECOVERY_CANDIDATES=$(RECOVERY_BUILD)/candidates.tsv RECOVERY_SWAPS=$@.new \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) $(OPENROAD_EXE) -no_splash -exit -threads 4 $(RECOVERY_DIR)/threshold.tcl \
	  > $(RECOVERY_BUILD)/threshold.log 2>&1 || { tail -20 $(RECOVERY_BUILD)/threshold.log; exit 1; }
	@grep '^recovery:' $(RECOVERY_BUILD)/threshold.log
	mv $@.new $@

recovery-plan: $(RECOVERY_BUILD)/swaps.tsv

# Diagnosis for the run record, from the sign-off runs of releases 1.0 and 1.1
# The plan's tables come from the stage's own extraction. These give the same summary with the
# parasitics of sign-off, and the stage's error against sign-off on both routed layouts, from which
# the guards above were set.
.PHONY: recovery-diagnosis
RECOVERY_SIGNOFF_RUN := $(BUILD)/signoff/$(ECO_NAME)
recovery-diagnosis:
	@test -s $(RECOVERY_SIGNOFF_RUN)/parasitics/FF.spef || { echo "recovery-diagnosis: no sign-off run of release 1.1 in $(RECOVERY_SIGNOFF_RUN)"; exit 1; }
	$(call recovery-tables,$(RECOVERY_START),$(RECOVERY_BUILD)/diagnosis,$(abspath $(RECOVERY_SIGNOFF_RUN))/parasitics/SS.spef,$(abspath $(RECOVERY_SIGNOFF_RUN))/parasitics/FF.spef)
	python3 $(RECOVERY_DIR)/plan.py --tables $(RECOVERY_BUILD)/diagnosis $(RECOVERY_PLAN_ARGS) \
	  --removals $(RECOVERY_BUILD)/diagnosis/removals.tsv --candidates $(RECOVERY_BUILD)/diagnosis/candidates.tsv \
	  --summary $(RECOVERY_BUILD)/diagnosis/summary.tsv --endpoints $(RECOVERY_BUILD)/diagnosis/endpoints.tsv \
	  --power $(RECOVERY_SIGNOFF_RUN)/power/instances.tsv
	$(call recovery-tables,$(ECO_START),$(RECOVERY_BUILD)/diagnosis/base,$(ECO_START)/6_final.spef,$(ECO_START)/6_final.spef)
	python3 $(RECOVERY_DIR)/guards.py --layout $(RECOVERY_BUILD)/start $(RECOVERY_SIGNOFF_RUN)/timing \
	  --layout $(RECOVERY_BUILD)/diagnosis/base $(BUILD)/signoff/full/timing --out $(RECOVERY_BUILD)/diagnosis/guards.tsv
	python3 $(RECOVERY_DIR)/guards.py --layout $(RECOVERY_BUILD)/diagnosis $(RECOVERY_SIGNOFF_RUN)/timing \
	  --out $(RECOVERY_BUILD)/diagnosis/timer.tsv

# Layout stages on the routed database of release 1.1
RECOVERY_STAGE_ENV = RECOVERY_SWAPS=$(abspath $(RECOVERY_BUILD)/swaps.tsv) \
  RECOVERY_REMOVALS=$(abspath $(RECOVERY_BUILD)/removals.tsv) RECOVERY_REMOVED=$(abspath $(RECOVERY_BUILD)/removed.tsv) \
  RECOVERY_RESIZED=$(abspath $(RECOVERY_BUILD)/resized.tsv) RECOVERY_TOUCHED=$(abspath $(RECOVERY_BUILD)/touched.txt)

$(RECOVERY_RESULTS)/7_0_start.odb: $(RECOVERY_START)/6_final.def
	mkdir -p $(RECOVERY_RESULTS)
	cp $(RECOVERY_START)/6_final.sdc $(RECOVERY_RESULTS)/7_0_start.sdc
	cp $(RECOVERY_START)/6_final.odb $@

$(RECOVERY_RESULTS)/7_1_eco_grt.odb: $(RECOVERY_RESULTS)/7_0_start.odb $(RECOVERY_BUILD)/swaps.tsv \
  $(RECOVERY_DIR)/recovery_edit.tcl $(RECOVERY_DIR)/config.mk
	$(RECOVERY_STAGE_ENV) $(ORFS_RECOVERY) recovery-stage RECOVERY_SCRIPT=$(RECOVERY_DIR)/recovery_edit.tcl

$(RECOVERY_RESULTS)/7_2_eco_route.odb: $(RECOVERY_RESULTS)/7_1_eco_grt.odb $(FLOW_DIR)/eco/eco_route.tcl
	$(RECOVERY_STAGE_ENV) $(ORFS_RECOVERY) recovery-stage RECOVERY_SCRIPT=$(FLOW_DIR)/eco/eco_route.tcl

$(RECOVERY_RESULTS)/6_final.def: $(RECOVERY_RESULTS)/7_2_eco_route.odb $(FLOW_DIR)/eco/eco_finish.tcl
	$(RECOVERY_STAGE_ENV) $(ORFS_RECOVERY) recovery-stage RECOVERY_SCRIPT=$(FLOW_DIR)/eco/eco_finish.tcl
	cp $(RECOVERY_START)/scan_chains.tsv $(RECOVERY_RESULTS)/scan_chains.tsv

$(RECOVERY_RESULTS)/6_final.gds: $(RECOVERY_RESULTS)/6_final.def
	$(ORFS_RECOVERY) do-gds

recovery-gds: $(RECOVERY_RESULTS)/6_final.gds

# Slack tables of the recovered layout, held to the start's and to the guards
$(RECOVERY_BUILD)/final/pins_func_slow.tsv: $(RECOVERY_RESULTS)/6_final.def $(RECOVERY_DIR)/slack_table.tcl
	$(call recovery-tables,$(RECOVERY_RESULTS),$(RECOVERY_BUILD)/final,$(RECOVERY_RESULTS)/6_final.spef,$(RECOVERY_RESULTS)/6_final.spef)

recovery-check: $(RECOVERY_BUILD)/final/pins_func_slow.tsv
	python3 $(RECOVERY_DIR)/check.py --start $(RECOVERY_BUILD)/start --final $(RECOVERY_BUILD)/final \
	  --netlist $(RECOVERY_RESULTS)/6_final.v --lef $(RECOVERY_LEFS) $(RECOVERY_HOLD_GUARDS) \
	  --removals $(RECOVERY_BUILD)/removals.tsv --endpoints $(RECOVERY_BUILD)/endpoints.tsv \
	  --report $(RECOVERY_BUILD)/check.tsv

recovery-layout: eco-layout
	$(MAKE) recovery-gds
	$(MAKE) recovery-check

# Hold buffers that the recovery removed, as the sign-off configuration names them
# The committed list is the one that signed off, so a list that differs stops the run.
RECOVERY_REMOVED_LIST := signoff/$(TOP)_$(RECOVERY_NAME).removed.toml
RECOVERY_REMOVED_ARGS := --title "the recovery" \
  --reason "hold buffers whose paths keep their class's hold guard at FF in both modes without them"

.PHONY: recovery-removed-check recovery-removed-update
recovery-removed-check:
	python3 $(FLOW_DIR)/eco/removed_list.py $(RECOVERY_BUILD)/removed.tsv --out $(RECOVERY_BUILD)/removed.toml \
	  $(RECOVERY_REMOVED_ARGS)
	@cmp -s $(RECOVERY_REMOVED_LIST) $(RECOVERY_BUILD)/removed.toml || { \
	  diff -u $(RECOVERY_REMOVED_LIST) $(RECOVERY_BUILD)/removed.toml | head -12 || true; \
	  echo "recovery-removed-check: FAIL the cells that the recovery removed differ from $(RECOVERY_REMOVED_LIST)"; \
	  echo "recovery-removed-check: check the recovery, then run make recovery-removed-update and commit the file"; \
	  exit 1; }
	@echo "recovery-removed-check: $(RECOVERY_REMOVED_LIST) matches the recovery's removed cells"

recovery-removed-update:
	python3 $(FLOW_DIR)/eco/removed_list.py $(RECOVERY_BUILD)/removed.tsv --out $(RECOVERY_REMOVED_LIST) \
	  $(RECOVERY_REMOVED_ARGS)

# Checks of the recovered layout that sign-off leaves to the project, as for release 1.1
# The RTL and the synthesized netlist are release 1.1's.
RECOVERY_CHECK_VARS := FLOW_RESULTS=$(RECOVERY_RESULTS) CHECK_DESIGN=$(ECO_SOURCE)/design.json \
  RULES_REPORT=$(FLOW_BUILD)/reports/rules_$(RECOVERY_NAME).txt \
  VIEWS_RESULTS=$(RECOVERY_RESULTS) VIEWS_DIR=$(abspath $(RECOVERY_BUILD))/views CHECK_WORK=$(RECOVERY_BUILD)/checks
RECOVERY_PROJECT_CHECKS := recovery-check recovery-removed-check rules-check clock-insertion cell-count-final \
  scan-sim scan-reset-sim xcheck-rtl eco-xcheck-synth xcheck-final power-sources views-check views-compare

.PHONY: recovery-views recovery-checks recovery-signoff recovery-image
recovery-views:
	$(MAKE) views $(RECOVERY_CHECK_VARS)

recovery-checks:
	@failed=""; \
	for check in $(RECOVERY_PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(RECOVERY_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "recovery-checks: failed:$$failed"; exit 1; }; \
	echo "recovery-checks: every project check of the recovered layout passed"

# Whole sign-off of the recovery: its layout, the command, then the project's own checks
recovery-signoff:
	$(MAKE) recovery-layout
	$(MAKE) recovery-judge

.PHONY: recovery-judge
recovery-judge:
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(SIGNOFF) run $(RECOVERY_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(RECOVERY_NAME) \
	  | tee $(BUILD)/signoff/$(RECOVERY_NAME).log || true; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(RECOVERY_NAME).log || failed="sign-off"; \
	$(MAKE) --no-print-directory recovery-checks || failed="$$failed project-checks"; \
	test -z "$$failed" || { echo "recovery-judge: release 1.2 not signed off, failed: $$failed"; exit 1; }; \
	echo "recovery-judge: release 1.2 signed off"

# Picture of the recovered layout with the removed and changed cells marked
recovery-image:
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) STAGE_DEF=$(RECOVERY_RESULTS)/6_final.def \
	  RECOVERY_REMOVED=$(abspath $(RECOVERY_BUILD)/removed.tsv) RECOVERY_RESIZED=$(abspath $(RECOVERY_BUILD)/resized.tsv) \
	  START_DEF=$(RECOVERY_START)/6_final.def IMAGE_WIDTH=800 IMAGE=$(abspath $(RECOVERY_BUILD))/cube_gather_eco2.png \
	  $(IMAGE_EXE) -gui -no_splash -exit $(RECOVERY_DIR)/recovery_image.tcl
