# Release 1.5: the 1.2 GHz grade, a new layout of release 1.4's function

GRADE_NAME := grade1200
GRADE_BUILD := $(BUILD)/$(GRADE_NAME)
GRADE_SOURCE := $(GRADE_BUILD)/src
GRADE_STAGING := $(GRADE_BUILD)/staging
GRADE_PATCHES := $(ECO_PATCH) eco/eco4.patch eco/$(GRADE_NAME).patch
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_CONFIG := signoff/$(TOP)_1200.toml
GRADE_SDC_FUNC := constraints/$(TOP)_1200_func.sdc
GRADE_SDC_SHIFT := constraints/$(TOP)_1200_shift.sdc
GRADE_SYNTH := $(GRADE_SOURCE)/build/synth/$(TOP).v
GRADE_FLOW_BUILD := $(GRADE_SOURCE)/build/flow
GRADE_RESULTS := $(GRADE_FLOW_BUILD)/results/asap7/$(TOP)/base
GRADE_SPARE_RESULTS := $(GRADE_FLOW_BUILD)/results/asap7/$(TOP)/spares

# The copy builds with its own build folder, the grade's constraints and the grade's flow settings.
GRADE_MAKE = $(MAKE) -C $(GRADE_SOURCE) --no-print-directory THREADS=$(THREADS) \
  SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(abspath $(GRADE_SOURCE))/$(GRADE_SDC_SHIFT) FLOW_CONFIG=grade/config.mk

.PHONY: grade-source grade-synth grade-place grade-layout grade-spares grade-signoff-layout grade-bench

# Copy the project and apply the patches of releases 1.1 and 1.4 and of the grade
# The copy is refreshed by content, as for release 1.1, so its own build starts again only from
# files that changed.
grade-source:
	rm -rf $(GRADE_STAGING)
	mkdir -p $(GRADE_STAGING) $(GRADE_SOURCE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(GRADE_STAGING)
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --batch --forward --quiet -d $(GRADE_STAGING) < $$patch; \
	done
	rsync -rlc --delete --exclude=/build $(GRADE_STAGING)/ $(GRADE_SOURCE)/
	rm -rf $(GRADE_STAGING)
	python3 flow/eco/eco_design.py $(GRADE_SOURCE)/design.json --root $(GRADE_SOURCE) --out $(GRADE_DESIGN)

# Synthesis and placement of the grade
grade-synth: grade-source
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

# Whole layout of the grade to GDS
grade-layout: grade-synth
	$(GRADE_MAKE) place
	$(GRADE_MAKE) equiv
	$(GRADE_MAKE) final

# Spare cells on the grade's routed layout, by the stages of release 1.3
# The stages run in the copy on its own layout. Its slack tables take the place of release 1.2's,
# and the spacing is derived again from the grade's slack and routing (the run record of the grade).
GRADE_SPARE_SPACING := --pitch 24 --focus-share 0.5 --focus-registers 8 --min-rows 0.25 --radius 6 \
  --pin-keepout 5 --route-tile 5 --route-busiest 0.1 --setup-guard 11 --critical-slack 33 --critical-keepout 4
# The copy's recovery rules would otherwise rebuild the routed layout from release 1.1's stages.
GRADE_SPARE_VARS = SPARE_NAME=spares RECOVERY_RESULTS=$(abspath $(GRADE_RESULTS)) RECOVERY_BUILD=build/start \
  SPARE_SPACING="$(GRADE_SPARE_SPACING)" -o $(abspath $(GRADE_RESULTS))/6_final.def

# A new spacing starts the plan again, since make sees only files.
grade-spares:
	@mkdir -p $(GRADE_BUILD)
	@echo '$(GRADE_SPARE_SPACING)' | cmp -s - $(GRADE_BUILD)/spare_spacing.txt || { \
	  rm -f $(GRADE_SOURCE)/build/spares/placement.tsv; echo '$(GRADE_SPARE_SPACING)' > $(GRADE_BUILD)/spare_spacing.txt; }
	$(GRADE_MAKE) spare-gds $(GRADE_SPARE_VARS)
	$(GRADE_MAKE) spare-check $(GRADE_SPARE_VARS)

# Layout of the grade for the whole sign-off run
grade-signoff-layout:
	$(MAKE) grade-layout
	$(MAKE) grade-spares

# Lock, design and testbench of the grade's RTL at 833 ps through the sign-off command
grade-bench: grade-source
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$(GRADE_NAME)_bench

# Register port unit testbench of the grade's copy on its own RTL, with tex_clk at 833 ps
GRADE_TEX_PERIOD_PS := 833.0

.PHONY: grade-control-bench
grade-control-bench: grade-source
	$(call control-bench,$(GRADE_SOURCE),$(GRADE_BUILD)/unit/control,$(GRADE_TEX_PERIOD_PS))

# Continuous integration of the grade: its checks above, then its flow through placement, the placed
# netlist's equivalence with the RTL, the early sign-off run and the floorplan check
GRADE_PLACED_DEF := $(GRADE_RESULTS)/3_5_place_dp.def
.PHONY: grade-ci grade-early
grade-early:
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/$(GRADE_NAME)_early

grade-ci: grade-bench
	$(MAKE) grade-place
	$(GRADE_MAKE) equiv
	$(MAKE) grade-early
	$(MAKE) grade-floorplan-check
	$(MAKE) grade-control-bench

# Clock tree and routing of the grade, to judge a change at global route
.PHONY: grade-route
grade-route: grade-synth
	$(GRADE_MAKE) route

# Checks of the grade's layout that sign-off leaves to the project, as for release 1.0
# They read the copy's layout, RTL and netlists with the grade's constraints.
GRADE_CHECK_VARS = FLOW_BUILD=$(abspath $(GRADE_FLOW_BUILD)) FLOW_RESULTS=$(abspath $(GRADE_SPARE_RESULTS)) \
  FLOW_CONFIG=grade/config.mk CHECK_DESIGN=$(GRADE_SOURCE)/design.json \
  SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) RULES_SPARES=spare_ \
  VIEWS_RESULTS=$(abspath $(GRADE_SPARE_RESULTS)) VIEWS_DIR=$(abspath $(GRADE_BUILD))/views CHECK_WORK=$(GRADE_BUILD)/checks
GRADE_PROJECT_CHECKS := grade-floorplan-check rules-check clock-insertion cell-count-final scan-sim scan-reset-sim \
  xcheck-rtl grade-xcheck-synth xcheck-final power-sources views-check views-compare grade-control-bench

.PHONY: grade-floorplan-check grade-xcheck-synth grade-views grade-checks grade-judge grade-signoff

# Floorplan, pins and scan of the grade's placement
grade-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check $(GRADE_CHECK_VARS) FLOW_RESULTS=$(abspath $(GRADE_RESULTS))

grade-xcheck-synth:
	python3 scripts/reset_xcheck.py --netlist $(GRADE_SYNTH) --cell-library $(CELL_MODELS) --models $(SIM_MODELS) \
	  --work $(CHECK_WORK)/xcheck/synth --simulator "$(XCHECK_SIMULATE)"

# Hand-off views of the grade, with the spare list of its spare stage
grade-views:
	$(MAKE) views $(GRADE_CHECK_VARS)
	cp $(GRADE_SOURCE)/build/spares/views/$(TOP)_spares.tsv $(GRADE_BUILD)/views/$(TOP)_spares.tsv
	@ls -l $(GRADE_BUILD)/views/$(TOP)_spares.tsv

# The spare check runs in the copy with the spare stage's own settings.
.PHONY: grade-spare-check
grade-spare-check:
	$(GRADE_MAKE) spare-check $(GRADE_SPARE_VARS)

grade-checks:
	@failed=""; \
	$(MAKE) --no-print-directory grade-spare-check || failed=" grade-spare-check"; \
	for check in $(GRADE_PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(GRADE_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "grade-checks: failed:$$failed"; exit 1; }; \
	echo "grade-checks: every project check of the grade's layout passed"

# Sign-off of release 1.5: the command, then the project's own checks
# A verdict of OPEN, whose misses all stand in signoff/pending, is reported as open.
grade-judge:
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(GRADE_NAME) \
	  | tee $(BUILD)/signoff/$(GRADE_NAME).log || true; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/signoff/$(GRADE_NAME).log || failed="sign-off"; \
	$(MAKE) --no-print-directory grade-checks || failed="$$failed project-checks"; \
	test -z "$$failed" || { echo "grade-judge: release 1.5 not signed off, failed: $$failed"; exit 1; }; \
	if grep -q '^SIGNOFF OPEN' $(BUILD)/signoff/$(GRADE_NAME).log; then \
	  echo "grade-judge: release 1.5 open, every miss is listed in signoff/pending and every project check passed"; \
	else \
	  echo "grade-judge: release 1.5 signed off"; \
	fi

grade-signoff:
	$(MAKE) grade-signoff-layout
	$(MAKE) grade-judge

# Setup at SS and hold at FF of the grade's layout in both modes, by unit and interface
# Each session reports every endpoint under its slack bound, so that each unit's worst path shows
# whether or not it fails. Scan shift has over 600 ps of setup slack on every path.
GRADE_PATHS := $(GRADE_BUILD)/paths
GRADE_PATH_RUNS := func:setup:100 func:hold:30 shift:setup:700 shift:hold:30
.PHONY: grade-paths
grade-paths:
	@mkdir -p $(GRADE_PATHS); pids=""; \
	for run in $(GRADE_PATH_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; check=$${rest%%:*}; bound=$${rest#*:}; \
	  sdc=$(abspath $(GRADE_SDC_FUNC)); test $$mode = shift && sdc=$(abspath $(GRADE_SDC_SHIFT)); \
	  FLOW_PLATFORM=$(abspath $(GRADE_FLOW_BUILD))/platform/asap7 TRIAGE_DIR=$(GRADE_PATHS)/$${mode}_$$check \
	    CHECK=$$check SLACK_MAX=$$bound CLOCK_TREE=1 STAGE_DEF=$(abspath $(GRADE_SPARE_RESULTS))/6_final.def \
	    STAGE_SPEF=$(abspath $(GRADE_SPARE_RESULTS))/6_final.spef MODE_SDC=$$sdc \
	    openroad -no_splash -no_init -threads 2 -exit scripts/timing_triage.tcl > $(GRADE_PATHS)/$${mode}_$$check.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed = 0 || { echo "grade-paths: FAIL a timing session failed, logs in $(GRADE_PATHS)"; exit 1; }; \
	for run in $(GRADE_PATH_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; check=$${rest%%:*}; \
	  python3 scripts/timing_triage.py $(GRADE_PATHS)/$${mode}_$$check > $(GRADE_PATHS)/$${mode}_$$check.txt || exit 1; \
	  grep -h '^timing_triage:' $(GRADE_PATHS)/$${mode}_$$check.log $(GRADE_PATHS)/$${mode}_$$check.txt; \
	done
