# Release 1.7: one 256x128 data SRAM per bank, a new layout of release 1.6's function

DATA_NAME := data128
DATA_BUILD := $(BUILD)/$(DATA_NAME)
DATA_SOURCE := $(DATA_BUILD)/src
DATA_STAGING := $(DATA_BUILD)/staging
DATA_PATCHES := $(ECO_PATCH) eco/eco4.patch eco/$(DATA_NAME).patch
DATA_DESIGN := $(DATA_BUILD)/design.json
DATA_CONFIG := signoff/$(TOP)_$(DATA_NAME).toml
DATA_SDC_FUNC := constraints/$(TOP)_$(DATA_NAME)_func.sdc
DATA_SDC_SHIFT := constraints/$(TOP)_$(DATA_NAME)_shift.sdc
DATA_MACROS := fakeram7_256x32 fakeram_256x128
DATA_SYNTH := $(DATA_SOURCE)/build/synth/$(TOP).v
DATA_FLOW_BUILD := $(DATA_SOURCE)/build/flow
DATA_RESULTS := $(DATA_FLOW_BUILD)/results/asap7/$(TOP)/base
DATA_SPARE_RESULTS := $(DATA_FLOW_BUILD)/results/asap7/$(TOP)/spares

# The copy builds with its own build folder, macros, constraints, floorplan script and flow settings.
DATA_MAKE = $(MAKE) -C $(DATA_SOURCE) --no-print-directory THREADS=$(THREADS) SRAM_MACROS="$(DATA_MACROS)" \
  SDC_FUNC=$(DATA_SDC_FUNC) SDC_SHIFT=$(abspath $(DATA_SOURCE))/$(DATA_SDC_SHIFT) FLOW_CONFIG=data128/config.mk \
  FLOORPLAN_SCRIPT=flow/data128/floorplan.py FLOORPLAN_PLAN=north-row

.PHONY: data128-source data128-synth data128-place data128-place-global data128-layout data128-spares
.PHONY: data128-signoff-layout data128-bench

# Copy the project and apply the patches of releases 1.1 and 1.4 and of the derivative
# The copy is refreshed by content, so its own build starts again only from files that changed.
data128-source:
	rm -rf $(DATA_STAGING)
	mkdir -p $(DATA_STAGING) $(DATA_SOURCE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(DATA_STAGING)
	for patch in $(DATA_PATCHES); do \
	  patch -p1 --batch --forward --quiet -d $(DATA_STAGING) < $$patch; \
	done
	rsync -rlc --delete --exclude=/build $(DATA_STAGING)/ $(DATA_SOURCE)/
	rm -rf $(DATA_STAGING)
	python3 flow/eco/eco_design.py $(DATA_SOURCE)/design.json --root $(DATA_SOURCE) --out $(DATA_DESIGN)

# Synthesis and placement
data128-synth: data128-source
	$(DATA_MAKE) synth

data128-place-global: data128-synth
	$(DATA_MAKE) place-global

data128-place: data128-synth
	$(DATA_MAKE) place

# Whole layout to GDS
data128-layout: data128-synth
	$(DATA_MAKE) place
	$(DATA_MAKE) equiv
	$(DATA_MAKE) final

# Spare cells on the routed layout, by the stages of release 1.3
# The spacing is derived again from the derivative's slack and routing.
DATA_SPARE_SPACING := --pitch 24 --focus-share 0.5 --focus-registers 8 --min-rows 0.25 --radius 6 \
  --pin-keepout 5 --route-tile 5 --route-busiest 0.1 --setup-guard 11 --critical-slack 33 --critical-keepout 4
# The copy's recovery rules would otherwise rebuild the routed layout from release 1.1's stages.
DATA_SPARE_VARS = SPARE_NAME=spares RECOVERY_RESULTS=$(abspath $(DATA_RESULTS)) RECOVERY_BUILD=build/start \
  SPARE_SPACING="$(DATA_SPARE_SPACING)" -o $(abspath $(DATA_RESULTS))/6_final.def

# A new spacing starts the plan again, since make sees only files, and so does a new routed layout,
# which the spare stage's rules take as given.
data128-spares:
	@mkdir -p $(DATA_BUILD)
	@if [ -e $(DATA_SPARE_RESULTS)/6_final.def ] && [ $(DATA_RESULTS)/6_final.def -nt $(DATA_SPARE_RESULTS)/6_final.def ]; then \
	  echo "data128-spares: the routed layout is newer than its spares, so they are planned again"; \
	  rm -rf $(DATA_SOURCE)/build/start $(DATA_SOURCE)/build/spares $(DATA_SPARE_RESULTS); fi
	@echo '$(DATA_SPARE_SPACING)' | cmp -s - $(DATA_BUILD)/spare_spacing.txt || { \
	  rm -f $(DATA_SOURCE)/build/spares/placement.tsv; echo '$(DATA_SPARE_SPACING)' > $(DATA_BUILD)/spare_spacing.txt; }
	$(DATA_MAKE) spare-gds $(DATA_SPARE_VARS)
	$(DATA_MAKE) spare-check $(DATA_SPARE_VARS)

# Layout for the whole sign-off run
data128-signoff-layout:
	$(MAKE) data128-layout
	$(MAKE) data128-spares

# Lock, design and testbench of the derivative's RTL through the sign-off command
data128-bench: data128-source
	$(SIGNOFF) run $(DATA_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$(DATA_NAME)_bench

# Continuous integration: the checks above, then the flow through placement, the placed netlist's
# equivalence with the RTL, the early sign-off run and the floorplan check
DATA_PLACED_DEF := $(DATA_RESULTS)/3_5_place_dp.def
.PHONY: data128-ci data128-early
data128-early:
	$(SIGNOFF) run $(DATA_CONFIG) --early $(DATA_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/$(DATA_NAME)_early

data128-ci: data128-bench
	$(MAKE) data128-place
	$(DATA_MAKE) equiv
	$(MAKE) data128-early
	$(MAKE) data128-floorplan-check

# Clock tree and routing, to judge a change at global route
.PHONY: data128-route
data128-route: data128-synth
	$(DATA_MAKE) route

# Checks of the layout that sign-off leaves to the project, as for release 1.5
# They read the copy's layout, RTL and netlists with the derivative's macros and constraints.
DATA_CHECK_VARS = FLOW_BUILD=$(abspath $(DATA_FLOW_BUILD)) FLOW_RESULTS=$(abspath $(DATA_SPARE_RESULTS)) \
  FLOW_CONFIG=data128/config.mk CHECK_DESIGN=$(DATA_SOURCE)/design.json SRAM_MACROS="$(DATA_MACROS)" SRAM_COUNT=8 \
  FLOORPLAN_PLAN=north-row SDC_FUNC=$(DATA_SDC_FUNC) SDC_SHIFT=$(DATA_SDC_SHIFT) RULES_SPARES=spare_ \
  VIEWS_RESULTS=$(abspath $(DATA_SPARE_RESULTS)) VIEWS_DIR=$(abspath $(DATA_BUILD))/views CHECK_WORK=$(DATA_BUILD)/checks
DATA_PROJECT_CHECKS := data128-floorplan-check rules-check clock-insertion cell-count-final scan-sim scan-reset-sim \
  xcheck-rtl data128-xcheck-synth xcheck-final power-sources views-check views-compare

.PHONY: data128-floorplan-check data128-xcheck-synth data128-views data128-checks data128-judge data128-signoff

# Floorplan, pins and scan of the placement
data128-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check $(DATA_CHECK_VARS) FLOW_RESULTS=$(abspath $(DATA_RESULTS))

data128-xcheck-synth:
	python3 scripts/reset_xcheck.py --netlist $(DATA_SYNTH) --cell-library $(CELL_MODELS) --models $(SIM_MODELS) \
	  --work $(CHECK_WORK)/xcheck/synth --simulator "$(XCHECK_SIMULATE)"

# Hand-off views, with the spare list of the spare stage
data128-views:
	$(MAKE) views $(DATA_CHECK_VARS)
	cp $(DATA_SOURCE)/build/spares/views/$(TOP)_spares.tsv $(DATA_BUILD)/views/$(TOP)_spares.tsv
	@ls -l $(DATA_BUILD)/views/$(TOP)_spares.tsv

# The spare check runs in the copy with the spare stage's own settings.
.PHONY: data128-spare-check
data128-spare-check:
	$(DATA_MAKE) spare-check $(DATA_SPARE_VARS)

data128-checks:
	@failed=""; \
	$(MAKE) --no-print-directory data128-spare-check || failed=" data128-spare-check"; \
	for check in $(DATA_PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(DATA_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "data128-checks: failed:$$failed"; exit 1; }; \
	echo "data128-checks: every project check of the derivative's layout passed"

# Sign-off of release 1.7: the command, then the project's own checks
# A verdict of OPEN, whose misses all stand in signoff/pending, is reported as open.
data128-judge:
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(SIGNOFF) run $(DATA_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DATA_NAME) \
	  | tee $(BUILD)/signoff/$(DATA_NAME).log || true; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/signoff/$(DATA_NAME).log || failed="sign-off"; \
	$(MAKE) --no-print-directory data128-checks || failed="$$failed project-checks"; \
	test -z "$$failed" || { echo "data128-judge: release 1.7 not signed off, failed: $$failed"; exit 1; }; \
	if grep -q '^SIGNOFF OPEN' $(BUILD)/signoff/$(DATA_NAME).log; then \
	  echo "data128-judge: release 1.7 open, every miss is listed in signoff/pending and every project check passed"; \
	else \
	  echo "data128-judge: release 1.7 signed off"; \
	fi

data128-signoff:
	$(MAKE) data128-signoff-layout
	$(MAKE) data128-judge

# Setup at SS and hold at FF in both modes, by unit and interface
DATA_PATHS := $(DATA_BUILD)/paths
DATA_PATH_RUNS := func:setup:100 func:hold:30 shift:setup:700 shift:hold:30
DATA_PATH_DEF ?= $(abspath $(DATA_SPARE_RESULTS))/6_final.def
.PHONY: data128-paths
data128-paths:
	@mkdir -p $(DATA_PATHS); pids=""; \
	for run in $(DATA_PATH_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; check=$${rest%%:*}; bound=$${rest#*:}; \
	  sdc=$(abspath $(DATA_SDC_FUNC)); test $$mode = shift && sdc=$(abspath $(DATA_SDC_SHIFT)); \
	  SRAM_MACROS="$(DATA_MACROS)" FLOW_PLATFORM=$(abspath $(DATA_FLOW_BUILD))/platform/asap7 \
	    TRIAGE_DIR=$(DATA_PATHS)/$${mode}_$$check CHECK=$$check SLACK_MAX=$$bound CLOCK_TREE=1 \
	    STAGE_DEF=$(DATA_PATH_DEF) STAGE_SPEF=$(DATA_PATH_DEF:.def=.spef) MODE_SDC=$$sdc \
	    openroad -no_splash -no_init -threads 2 -exit scripts/timing_triage.tcl > $(DATA_PATHS)/$${mode}_$$check.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed = 0 || { echo "data128-paths: FAIL a timing session failed, logs in $(DATA_PATHS)"; exit 1; }; \
	for run in $(DATA_PATH_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; check=$${rest%%:*}; \
	  python3 scripts/timing_triage.py $(DATA_PATHS)/$${mode}_$$check > $(DATA_PATHS)/$${mode}_$$check.txt || exit 1; \
	  grep -h '^timing_triage:' $(DATA_PATHS)/$${mode}_$$check.log $(DATA_PATHS)/$${mode}_$$check.txt; \
	done

# Probe of the gaps between the stacked tag SRAMs with the platform's KLayout deck (design review,
# row DV-03), since the sign-off's DRC draws only a fifth of the die's windows. It reports the
# markers that touch each gap; with PROBE_INJECT=--inject it first draws a narrow M2 line there.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PROBE_INJECT ?=
.PHONY: data128-tag-gap-probe
data128-tag-gap-probe:
	$(KLAYOUT_PYTHON) flow/data128/tag_gap_probe.py --def $(DATA_SPARE_RESULTS)/6_final.def \
	  --gds $(DATA_SPARE_RESULTS)/6_final.gds --lef $(DATA_FLOW_BUILD)/platform/asap7/lef/fakeram7_256x32.lef \
	  --deck $(DATA_FLOW_BUILD)/platform/asap7/drc/asap7.lydrc --work $(DATA_BUILD)/tag_gap_probe $(PROBE_INJECT)
