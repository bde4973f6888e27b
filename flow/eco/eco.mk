# Release 1.1: the ECO on the routed layout of release 1.0

ECO_NAME := eco1
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_STAGING := $(ECO_BUILD)/staging
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH := $(ECO_SOURCE)/build/synth/$(TOP).v
ECO_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(ECO_NAME)
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/$(TOP)/$(ECO_NAME)
ECO_CHANGED := $(ECO_BUILD)/changed_registers.txt
ECO_EDITS := $(ECO_BUILD)/edits.tsv
ECO_PREFIX := $(ECO_NAME)_

ORFS_ECO = $(ORFS_ROUTE) DESIGN_CONFIG=$(FLOW_DIR)/eco/config.mk FLOW_VARIANT=$(ECO_NAME)

.PHONY: eco-source eco-synth eco-changed eco-layout eco-stage-edit eco-stage-route eco-stage-finish eco-gds
.PHONY: eco-bench eco-checks eco-signoff

# Copy the project and apply the patch
# The copy is refreshed by content, so files that the patch leaves alone keep their dates and the
# copy's own build is not started again.
eco-source:
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING) $(ECO_SOURCE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_STAGING)
	patch -p1 --batch --forward --quiet -d $(ECO_STAGING) < $(ECO_PATCH)
	rsync -rlc --delete --exclude=/build $(ECO_STAGING)/ $(ECO_SOURCE)/
	rm -rf $(ECO_STAGING)
	python3 flow/eco/eco_design.py $(ECO_SOURCE)/design.json --root $(ECO_SOURCE) --out $(ECO_DESIGN)

# Synthesize the patched RTL with the release's settings
eco-synth: eco-source
	$(MAKE) -C $(ECO_SOURCE) synth THREADS=$(THREADS)

# Registers whose next state changed
$(ECO_CHANGED): $(SYNTH_NETLIST) $(ECO_SYNTH)
	$(EQUIV_ENV) $(CHANGED_REGISTERS) $(SYNTH_NETLIST) $(ECO_SYNTH) $(ECO_BUILD)/changes $@

# Their fan-in cones in the patched netlist
$(ECO_EDITS): $(ECO_CHANGED) $(ECO_SYNTH) flow/eco/eco_cones.py
	python3 flow/eco/eco_cones.py --netlist $(ECO_SYNTH) --changed $(ECO_CHANGED) --prefix $(ECO_PREFIX) \
	  --lef $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(SRAM_MACROS:%=$(FLOW_PLATFORM)/lef/%.lef) \
	  --edits $@ --summary $(ECO_BUILD)/cones.json

# Layout stages on the routed database of release 1.0
ECO_STAGE_ENV = ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_PREFIX=$(ECO_PREFIX) \
  ECO_REMOVED=$(abspath $(ECO_BUILD)/removed.tsv) ECO_TOUCHED=$(abspath $(ECO_BUILD)/touched.txt) ECO_ADDED=$(abspath $(ECO_BUILD)/added.tsv) \
  ECO_CHANGED=$(abspath $(ECO_CHANGED))

# The start is named apart from FLOW_RESULTS, which the checks of the ECO's layout point elsewhere.
ECO_START := $(FLOW_BUILD)/results/asap7/$(TOP)/base

$(ECO_RESULTS)/7_0_start.odb: $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/7_0_start.sdc
	cp $< $@

$(ECO_RESULTS)/7_1_eco_grt.odb: $(ECO_RESULTS)/7_0_start.odb $(ECO_EDITS) flow/eco/eco_edit.tcl flow/eco/config.mk
	$(ECO_STAGE_ENV) $(ORFS_ECO) eco-stage ECO_STAGE=eco_edit

$(ECO_RESULTS)/7_2_eco_route.odb: $(ECO_RESULTS)/7_1_eco_grt.odb flow/eco/eco_route.tcl
	$(ECO_STAGE_ENV) $(ORFS_ECO) eco-stage ECO_STAGE=eco_route

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/7_2_eco_route.odb flow/eco/eco_finish.tcl
	$(ECO_STAGE_ENV) $(ORFS_ECO) eco-stage ECO_STAGE=eco_finish
	cp $(ECO_START)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

eco-stage-edit: $(ECO_RESULTS)/7_1_eco_grt.odb
eco-stage-route: $(ECO_RESULTS)/7_2_eco_route.odb
eco-stage-finish: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds

eco-layout: eco-synth
	$(MAKE) eco-gds

# Cells that the ECO removed, as the sign-off configuration names them
# The committed list is the one that signed off, so a list that differs stops the run.
ECO_REMOVED_LIST := signoff/$(TOP)_$(ECO_NAME).removed.toml

.PHONY: eco-removed-check eco-removed-update
eco-removed-check:
	python3 flow/eco/removed_list.py $(ECO_BUILD)/removed.tsv --out $(ECO_BUILD)/removed.toml
	@cmp -s $(ECO_REMOVED_LIST) $(ECO_BUILD)/removed.toml || { \
	  diff -u $(ECO_REMOVED_LIST) $(ECO_BUILD)/removed.toml | head -12 || true; \
	  echo "eco-removed-check: FAIL the cells that the ECO removed differ from $(ECO_REMOVED_LIST)"; \
	  echo "eco-removed-check: check the ECO, then run make eco-removed-update and commit the file"; \
	  exit 1; }
	@echo "eco-removed-check: $(ECO_REMOVED_LIST) matches the ECO's removed cells"

eco-removed-update:
	python3 flow/eco/removed_list.py $(ECO_BUILD)/removed.tsv --out $(ECO_REMOVED_LIST)

# Testbench of the patched copy through the sign-off command
eco-bench: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff/eco1_bench

# Checks of the ECO's layout that sign-off leaves to the project, as for release 1.0
ECO_CHECK_VARS := FLOW_RESULTS=$(ECO_RESULTS) CHECK_DESIGN=$(ECO_SOURCE)/design.json \
  RULES_REPORT=$(FLOW_BUILD)/reports/rules_$(ECO_NAME).txt \
  VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(abspath $(ECO_BUILD))/views CHECK_WORK=$(ECO_BUILD)/checks
ECO_PROJECT_CHECKS := eco-removed-check rules-check clock-insertion cell-count-final scan-sim scan-reset-sim \
  xcheck-rtl eco-xcheck-synth xcheck-final power-sources views-check views-compare

# Hand-off views of the ECO's layout
.PHONY: eco-views
eco-views:
	$(MAKE) views $(ECO_CHECK_VARS)

.PHONY: eco-xcheck-synth
eco-xcheck-synth:
	python3 scripts/reset_xcheck.py --netlist $(ECO_SYNTH) --cell-library $(CELL_MODELS) --models $(SIM_MODELS) \
	  --work $(CHECK_WORK)/xcheck/synth --simulator "$(XCHECK_SIMULATE)"

eco-checks:
	@failed=""; \
	for check in $(ECO_PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "eco-checks: failed:$$failed"; exit 1; }; \
	echo "eco-checks: every project check of the ECO's layout passed"

# Whole sign-off of the ECO: its layout, the command, then the project's own checks
eco-signoff:
	$(MAKE) eco-layout
	$(MAKE) eco-judge

.PHONY: eco-judge
eco-judge:
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(ECO_NAME) \
	  | tee $(BUILD)/signoff/$(ECO_NAME).log || true; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(ECO_NAME).log || failed="sign-off"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed project-checks"; \
	test -z "$$failed" || { echo "eco-judge: release 1.1 not signed off, failed: $$failed"; exit 1; }; \
	echo "eco-judge: release 1.1 signed off"

# Picture of the ECO's layout with its cells marked
.PHONY: eco-image
eco-image:
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) STAGE_DEF=$(ECO_RESULTS)/6_final.def \
	  ECO_ADDED=$(abspath $(ECO_BUILD)/added.tsv) ECO_CHANGED=$(abspath $(ECO_CHANGED)) IMAGE_WIDTH=800 \
	  IMAGE=$(abspath $(ECO_BUILD))/cube_gather_eco1.png $(IMAGE_EXE) -gui -no_splash -exit $(FLOW_DIR)/eco/eco_image.tcl
