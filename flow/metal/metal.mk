# Release 1.4: texel format 3 becomes BGRA8, a metal-only change on the spares of release 1.3

METAL_NAME := eco4
METAL_BUILD := $(BUILD)/$(METAL_NAME)
METAL_SOURCE := $(METAL_BUILD)/src
METAL_STAGING := $(METAL_BUILD)/staging
METAL_PATCHES := $(ECO_PATCH) eco/$(METAL_NAME).patch
METAL_DESIGN := $(METAL_BUILD)/design.json
METAL_SYNTH := $(METAL_SOURCE)/build/synth/$(TOP).v
METAL_CONFIG := signoff/$(TOP)_$(METAL_NAME).toml
METAL_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(METAL_NAME)
METAL_START := $(SPARE_RESULTS)
METAL_DIR := $(FLOW_DIR)/metal
METAL_CHANGE := $(METAL_DIR)/change.tsv
METAL_EDITS := $(METAL_BUILD)/edits.tsv
METAL_PLAN := $(METAL_BUILD)/plan.tsv
METAL_CHANGED := $(METAL_BUILD)/changed_registers.txt
METAL_LIST := $(METAL_BUILD)/views/$(TOP)_spares.tsv

ORFS_METAL = $(ORFS_ROUTE) DESIGN_CONFIG=$(METAL_DIR)/config.mk FLOW_VARIANT=$(METAL_NAME)

.PHONY: metal-source metal-synth metal-plan metal-layout metal-gds metal-bench
.PHONY: metal-stage-edit metal-stage-route metal-stage-finish metal-equiv

# Copy the project and apply the patches of releases 1.1 and 1.4
# The copy is refreshed by content, as for release 1.1, so its own build starts again only for
# files that changed.
metal-source:
	rm -rf $(METAL_STAGING)
	mkdir -p $(METAL_STAGING) $(METAL_SOURCE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(METAL_STAGING)
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --batch --forward --quiet -d $(METAL_STAGING) < $$patch; \
	done
	rsync -rlc --delete --exclude=/build $(METAL_STAGING)/ $(METAL_SOURCE)/
	rm -rf $(METAL_STAGING)
	python3 flow/eco/eco_design.py $(METAL_SOURCE)/design.json --root $(METAL_SOURCE) --out $(METAL_DESIGN)

# Synthesize the patched RTL with the release's settings, for equivalence only
metal-synth: metal-source
	$(MAKE) -C $(METAL_SOURCE) synth THREADS=$(THREADS)

# Registers whose next state the change moves, against release 1.1's netlist
$(METAL_CHANGED): $(ECO_SYNTH) $(METAL_SYNTH)
	$(EQUIV_ENV) $(CHANGED_REGISTERS) $(ECO_SYNTH) $(METAL_SYNTH) $(METAL_BUILD)/changes $@

# Map the change onto the nearest free spares of release 1.3
$(METAL_EDITS): $(SPARE_RESULTS)/6_final.def $(SPARE_LIST) $(METAL_CHANGE) $(METAL_DIR)/resolve.py
	mkdir -p $(METAL_BUILD)
	python3 $(METAL_DIR)/resolve.py --change $(METAL_CHANGE) --netlist $(SPARE_RESULTS)/6_final.v \
	  --def $(SPARE_RESULTS)/6_final.def --spares $(SPARE_LIST) --prefix $(METAL_NAME)_ \
	  --edits $@.new --plan $(METAL_PLAN)
	mv $@.new $@

metal-plan: $(METAL_EDITS) $(METAL_CHANGED)

# Layout stages on the routed database of release 1.3
METAL_STAGE_ENV = METAL_EDITS=$(abspath $(METAL_EDITS))

$(METAL_RESULTS)/7_0_start.odb: $(METAL_START)/6_final.def
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/7_0_start.sdc
	cp $(METAL_START)/6_final.odb $@

$(METAL_RESULTS)/7_1_eco_grt.odb: $(METAL_RESULTS)/7_0_start.odb $(METAL_EDITS) $(METAL_DIR)/metal_edit.tcl $(METAL_DIR)/config.mk
	$(METAL_STAGE_ENV) $(ORFS_METAL) metal-stage METAL_SCRIPT=$(METAL_DIR)/metal_edit.tcl

$(METAL_RESULTS)/7_2_eco_route.odb: $(METAL_RESULTS)/7_1_eco_grt.odb $(FLOW_DIR)/eco/eco_route.tcl
	$(METAL_STAGE_ENV) $(ORFS_METAL) metal-stage METAL_SCRIPT=$(FLOW_DIR)/eco/eco_route.tcl

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/7_2_eco_route.odb $(METAL_DIR)/metal_finish.tcl
	$(METAL_STAGE_ENV) $(ORFS_METAL) metal-stage METAL_SCRIPT=$(METAL_DIR)/metal_finish.tcl
	cp $(METAL_START)/scan_chains.tsv $(METAL_RESULTS)/scan_chains.tsv

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(ORFS_METAL) do-gds

metal-stage-edit: $(METAL_RESULTS)/7_1_eco_grt.odb
metal-stage-route: $(METAL_RESULTS)/7_2_eco_route.odb
metal-stage-finish: $(METAL_RESULTS)/6_final.def
metal-gds: $(METAL_RESULTS)/6_final.gds

# Equivalence of the changed layout's netlist with the patched RTL's synthesized netlist
# The sign-off command proves the layout against the reference netlist below, which keeps release
# 1.3's cells. This proof ties the layout to the resynthesized RTL as well.
metal-equiv:
	@$(EQUIV_ENV) $(EQUAL_NETLISTS) $(METAL_SYNTH) $(METAL_RESULTS)/6_final.v $(CHECK_WORK)/equiv_final

# Reference netlist of release 1.4
# A metal-only change has no synthesis of its own, so its reference is release 1.3's, which is
# release 1.1's synthesized netlist, with the change list applied at gate level.
METAL_REFERENCE_DIR := $(METAL_BUILD)/reference
METAL_REFERENCE := $(METAL_REFERENCE_DIR)/$(TOP).v
METAL_REFERENCE_SCRIPT := $(METAL_DIR)/reference.py
METAL_REFERENCE_RUN = python3 $(METAL_REFERENCE_SCRIPT) --netlist $(ECO_SYNTH) --prefix $(METAL_NAME)_

.PHONY: metal-reference metal-reference-rtl metal-reference-equiv metal-reference-mutant

$(METAL_REFERENCE): $(ECO_SYNTH) $(METAL_CHANGE) $(METAL_REFERENCE_SCRIPT) $(METAL_DIR)/resolve.py
	mkdir -p $(dir $@)
	$(METAL_REFERENCE_RUN) --change $(METAL_CHANGE) --out $@

metal-reference: $(METAL_REFERENCE)

# Prove the reference equal to the patched RTL
# The copy's file list names its sources from the copy's root, so the proof runs there.
metal-reference-rtl: $(METAL_REFERENCE)
	@cd $(METAL_SOURCE) && $(EQUIV_ENV) EQ_FILE_LIST=build/synth/rtl.f $(abspath $(PROVE_EQUAL)) \
	  $(abspath $(METAL_REFERENCE)) $(abspath $(METAL_SOURCE))/build/synth/stages $(abspath $(METAL_REFERENCE_DIR))/rtl

# Prove the reference equal to the patched RTL's resynthesized netlist, register by register
metal-reference-equiv: $(METAL_REFERENCE)
	@$(EQUIV_ENV) $(EQUAL_NETLISTS) $(METAL_SYNTH) $(METAL_REFERENCE) $(METAL_REFERENCE_DIR)/equal

# Build a reference from a change list with one gate altered and prove it different
# The fold's first gate becomes a NOR2. The check passes only on a proved difference, since an
# equal netlist means that the proof does not see the change list, and no answer proves nothing.
METAL_MUTANT_DIR := $(METAL_REFERENCE_DIR)/mutant
METAL_MUTANT_EDIT := s/^not_bgra\tNAND2\t/not_bgra\tNOR2\t/

metal-reference-mutant: $(METAL_CHANGE) $(METAL_REFERENCE_SCRIPT) $(ECO_SYNTH)
	@mkdir -p $(METAL_MUTANT_DIR)
	@sed -e '$(METAL_MUTANT_EDIT)' $(METAL_CHANGE) > $(METAL_MUTANT_DIR)/change.tsv
	@difference=$$(diff $(METAL_CHANGE) $(METAL_MUTANT_DIR)/change.tsv || true); \
	echo "$$difference" | grep '^[<>]' | sed 's/^/metal-reference-mutant: /' || true; \
	changed=$$(echo "$$difference" | grep -c '^>' || true); \
	test "$$changed" = 1 || { echo "metal-reference-mutant: FAIL the edit changed $$changed lines, not one"; exit 1; }
	$(METAL_REFERENCE_RUN) --change $(METAL_MUTANT_DIR)/change.tsv --out $(METAL_MUTANT_DIR)/$(TOP).v
	@status=0; \
	$(EQUIV_ENV) $(EQUAL_NETLISTS) $(METAL_SYNTH) $(METAL_MUTANT_DIR)/$(TOP).v $(METAL_MUTANT_DIR)/equal || status=$$?; \
	case $$status in \
	  1) echo "metal-reference-mutant: PASS the mutant's reference was proved different from the resynthesized netlist" ;; \
	  0) echo "metal-reference-mutant: FAIL the mutant's reference was proved equal, so the proof does not see the change list"; exit 1 ;; \
	  *) echo "metal-reference-mutant: FAIL the proof of the mutant gave no answer (exit $$status)"; exit 1 ;; \
	esac

# Testbench of the patched copy through the sign-off command
metal-bench: metal-source
	$(SIGNOFF) run $(METAL_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff/$(METAL_NAME)_bench

# Spare list of release 1.4, each spare marked as used by the change or free
$(METAL_LIST): $(METAL_RESULTS)/6_final.def $(SPARE_PLACEMENT) $(METAL_EDITS) $(SPARE_DIR)/spare_list.py
	mkdir -p $(dir $@)
	python3 $(SPARE_DIR)/spare_list.py --def $(METAL_RESULTS)/6_final.def --placement $(SPARE_PLACEMENT) \
	  --edits $(METAL_EDITS) --release 1.4 --out $@

metal-list: $(METAL_LIST)

# Slack tables of the changed layout
$(METAL_BUILD)/final/pins_func_slow.tsv: $(METAL_RESULTS)/6_final.def $(RECOVERY_DIR)/slack_table.tcl
	$(call recovery-tables,$(METAL_RESULTS),$(METAL_BUILD)/final,$(METAL_RESULTS)/6_final.spef,$(METAL_RESULTS)/6_final.spef)

# Spares against the plan of release 1.3 and the edits of the change, and worst slacks against release 1.3's
METAL_WORST_CHANGE := 0.5
.PHONY: metal-check metal-list
metal-check: $(METAL_BUILD)/final/pins_func_slow.tsv $(METAL_LIST)
	python3 $(SPARE_DIR)/spare_check.py --def $(METAL_RESULTS)/6_final.def --lef $(SPARE_LEFS) \
	  --placement $(SPARE_PLACEMENT) --list $(METAL_LIST) --chains $(METAL_RESULTS)/scan_chains.tsv \
	  --tie-loads $(SPARE_TIE_LOADS) --start-tables $(SPARE_BUILD)/final --final-tables $(METAL_BUILD)/final \
	  --worst-change $(METAL_WORST_CHANGE) --edits $(METAL_EDITS)

# Picture of the layout with the used spares and the change's wires marked
.PHONY: metal-image
metal-image: $(METAL_LIST)
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) STAGE_DEF=$(METAL_RESULTS)/6_final.def \
	  SPARE_LIST=$(abspath $(METAL_LIST)) METAL_EDITS=$(abspath $(METAL_EDITS)) IMAGE_WIDTH=800 \
	  IMAGE=$(abspath $(METAL_BUILD))/cube_gather_eco4.png $(IMAGE_EXE) -gui -no_splash -exit $(METAL_DIR)/metal_image.tcl

# Layout of release 1.4 from release 1.3's
.PHONY: metal-layout
metal-layout: spare-layout
	$(MAKE) metal-synth
	$(MAKE) metal-plan
	$(MAKE) metal-gds
	$(MAKE) metal-check
	$(MAKE) metal-reference

# Checks of the changed layout that sign-off leaves to the project, as for release 1.3
# The RTL and the synthesized netlist are the patched copy's.
METAL_CHECK_VARS := FLOW_RESULTS=$(METAL_RESULTS) CHECK_DESIGN=$(METAL_SOURCE)/design.json \
  RULES_REPORT=$(FLOW_BUILD)/reports/rules_$(METAL_NAME).txt RULES_SPARES=spare_ \
  VIEWS_RESULTS=$(METAL_RESULTS) VIEWS_DIR=$(abspath $(METAL_BUILD))/views CHECK_WORK=$(METAL_BUILD)/checks
METAL_PROJECT_CHECKS := metal-check metal-equiv metal-reference-equiv rules-check clock-insertion cell-count-final scan-sim scan-reset-sim \
  xcheck-rtl metal-xcheck-synth xcheck-final power-sources views-check views-compare

.PHONY: metal-views metal-xcheck-synth metal-checks metal-judge metal-signoff
metal-views:
	$(MAKE) views $(METAL_CHECK_VARS)
	$(MAKE) metal-list

metal-xcheck-synth:
	python3 scripts/reset_xcheck.py --netlist $(METAL_SYNTH) --cell-library $(CELL_MODELS) --models $(SIM_MODELS) \
	  --work $(CHECK_WORK)/xcheck/synth --simulator "$(XCHECK_SIMULATE)"

metal-checks:
	@failed=""; \
	for check in $(METAL_PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(METAL_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "metal-checks: failed:$$failed"; exit 1; }; \
	echo "metal-checks: every project check of the changed layout passed"

# Sign-off of release 1.4: the command, then the project's own checks
# A verdict of OPEN, whose misses all stand in signoff/pending, is reported as open and not as a
# failure, so that the whole run goes on to its summary.
metal-judge: $(METAL_REFERENCE)
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(SIGNOFF) run $(METAL_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(METAL_NAME) \
	  | tee $(BUILD)/signoff/$(METAL_NAME).log || true; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/signoff/$(METAL_NAME).log || failed="sign-off"; \
	$(MAKE) --no-print-directory metal-checks || failed="$$failed project-checks"; \
	test -z "$$failed" || { echo "metal-judge: release 1.4 not signed off, failed: $$failed"; exit 1; }; \
	if grep -q '^SIGNOFF OPEN' $(BUILD)/signoff/$(METAL_NAME).log; then \
	  echo "metal-judge: release 1.4 open, every miss is listed in signoff/pending and every project check passed"; \
	else \
	  echo "metal-judge: release 1.4 signed off"; \
	fi

metal-signoff:
	$(MAKE) metal-layout
	$(MAKE) metal-judge

# Worst paths into the changed registers, before and after the change, for the run record
# Release 1.3's layout and release 1.4's are timed alike, one session for each mode and corner.
.PHONY: metal-paths
metal-paths: $(METAL_CHANGED)
	@for release in $(SPARE_NAME) $(METAL_NAME); do \
	  results=$(FLOW_BUILD)/results/asap7/$(TOP)/$$release; out=$(METAL_BUILD)/paths/$$release; \
	  mkdir -p $$out; rm -f $$out/detail_*.txt; pids=""; \
	  for mode in func shift; do for corner in slow fast; do \
	    CORNER=$$corner MODE=$$mode LAYOUT_ODB=$$results/6_final.odb LAYOUT_SPEF=$$results/6_final.spef \
	    MODE_SDC=$(PROJECT_DIR)/constraints/$(TOP)_$$mode.sdc CHANGED_REGISTERS=$(abspath $(METAL_CHANGED)) \
	    PATH_REPORT=$$out/paths_$${mode}_$$corner.tsv PATH_DETAIL=$$out/detail_$${mode}_$$corner.txt \
	    $(RECOVERY_SESSION) $(METAL_DIR)/changed_paths.tcl > $$out/paths_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  grep -h '^metal:' $$out/paths_*.log; \
	  test $$failed = 0 || { echo "metal: FAIL a path session failed, logs in $$out"; exit 1; }; \
	done

# Power by class of releases 1.3 and 1.4, from their sign-off runs' power tables
# The spares form a class of their own, and the spares that release 1.4 uses count as logic.
.PHONY: metal-power-breakdown
metal-power-breakdown:
	python3 $(RECOVERY_DIR)/power_breakdown.py --power $(BUILD)/signoff/$(SPARE_NAME)/power/instances.tsv \
	  --netlist $(SPARE_RESULTS)/6_final.v --lef $(SPARE_LEFS) --label "release 1.3" --spare-prefix spare_ \
	  --out-rst $(SPARE_BUILD)/power_breakdown.rst --out-tsv $(SPARE_BUILD)/power_breakdown.tsv
	python3 $(RECOVERY_DIR)/power_breakdown.py --power $(BUILD)/signoff/$(METAL_NAME)/power/instances.tsv \
	  --netlist $(METAL_RESULTS)/6_final.v --lef $(SPARE_LEFS) --label "release 1.4" --spare-prefix spare_ \
	  --used-spares $(METAL_EDITS) --out-rst $(METAL_BUILD)/power_breakdown.rst --out-tsv $(METAL_BUILD)/power_breakdown.tsv
