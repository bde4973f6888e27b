# Release 1.3: spare cells in the routed layout of release 1.2

SPARE_NAME := eco3
SPARE_BUILD := $(BUILD)/$(SPARE_NAME)
SPARE_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(SPARE_NAME)
SPARE_CONFIG := signoff/$(TOP)_$(SPARE_NAME).toml
SPARE_START := $(RECOVERY_RESULTS)
SPARE_DIR := $(FLOW_DIR)/spare
SPARE_LEFS := $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SRAM_MACROS:%=$(FLOW_PLATFORM)/lef/%.lef)
SPARE_PLACEMENT := $(SPARE_BUILD)/placement.tsv
SPARE_LIST := $(SPARE_BUILD)/views/$(TOP)_spares.tsv

ORFS_SPARE = $(ORFS_ROUTE) DESIGN_CONFIG=$(SPARE_DIR)/config.mk FLOW_VARIANT=$(SPARE_NAME)

# Cells of one spare group
# The mix follows release 1.2's own logic: inverters, two-input gates, the AND-OR cells in which
# synthesis builds its multiplexers, an exclusive OR for compares and counters, a buffer for a hold or
# drive repair, and the design's own scan flop. All are of the regular threshold voltage, like 83% of
# the logic, since idle cells should leak least. Every input of a group is tied low by its tie cell.
SPARE_GROUP := --cell INVx1_ASAP7_75t_R 2 --cell NAND2x1_ASAP7_75t_R 1 --cell NOR2x1_ASAP7_75t_R 1 \
  --cell AND2x2_ASAP7_75t_R 1 --cell OR2x2_ASAP7_75t_R 1 --cell AO22x1_ASAP7_75t_R 1 --cell AO21x1_ASAP7_75t_R 1 \
  --cell XOR2x2_ASAP7_75t_R 1 --cell BUFx2_ASAP7_75t_R 1 --cell SDFHx1_ASAP7_75t_R 1 --tie TIELOx1_ASAP7_75t_R

# Registers of the logic that a later change is most likely to touch: the output datapath, the
# cache control and the register port
SPARE_FOCUS := u_output_path u_cache.u_result_buffer u_cache.u_texel_output u_cache.u_miss_decision \
  u_cache.u_parked_queue u_cache.u_fill_list u_cache.u_issue u_cache.u_slot_pipe u_cache.u_tag_clear \
  u_cache.u_fill_ports u_control

# Spacing
# One group for every tile of 24 um under rows, two where at least half of a tile's registers (8 or
# more) belong to the logic above. A group's cells stay within 6 um of its point. Nothing goes
# within 5 um of an SRAM pin edge, where the channels carry the macros' pins and hold buffers, or
# into the tenth of the 5 um routing tiles that release 1.2 fills most. Spares also stay 4 um away
# from cells with less than 36 ps of setup slack at SS (within 15 ps of the worst), because in the
# first run a tie wire beside one of their nets cost the worst path 0.5 ps of coupling. The
# derivation is in the run record of release 1.3.
SPARE_SPACING := --pitch 24 --focus-share 0.5 --focus-registers 8 --min-rows 0.25 --radius 6 \
  --pin-keepout 5 --route-tile 5 --route-busiest 0.1 --setup-guard 11 --critical-slack 36 --critical-keepout 4

# A tie cell drives the inputs of its own group only
SPARE_TIE_LOADS := 24

.PHONY: spare-plan spare-layout spare-gds spare-check spare-list

# Plan on the routed layout of release 1.2, with the setup slack of its final tables
$(SPARE_PLACEMENT): $(SPARE_START)/6_final.def $(RECOVERY_BUILD)/final/pins_func_slow.tsv $(SPARE_DIR)/plan.py $(SPARE_DIR)/spare.mk
	mkdir -p $(SPARE_BUILD)
	python3 $(SPARE_DIR)/plan.py --def $(SPARE_START)/6_final.def --lef $(SPARE_LEFS) \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz --wire-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --slack $(RECOVERY_BUILD)/final/pins_func_slow.tsv $(SPARE_GROUP) --probe NAND2x1_ASAP7_75t_R \
	  --focus $(SPARE_FOCUS) $(SPARE_SPACING) --placement $@.new --summary $(SPARE_BUILD)/plan.tsv \
	  --map $(SPARE_BUILD)/routing_map.tsv
	mv $@.new $@

spare-plan: $(SPARE_PLACEMENT)

# Layout stages on the routed database of release 1.2
SPARE_STAGE_ENV = SPARE_PLACEMENT=$(abspath $(SPARE_PLACEMENT))

$(SPARE_RESULTS)/7_0_start.odb: $(SPARE_START)/6_final.def
	mkdir -p $(SPARE_RESULTS)
	cp $(SPARE_START)/6_final.sdc $(SPARE_RESULTS)/7_0_start.sdc
	cp $(SPARE_START)/6_final.odb $@

$(SPARE_RESULTS)/7_1_eco_grt.odb: $(SPARE_RESULTS)/7_0_start.odb $(SPARE_PLACEMENT) $(SPARE_DIR)/spare_edit.tcl $(SPARE_DIR)/config.mk
	$(SPARE_STAGE_ENV) $(ORFS_SPARE) spare-stage SPARE_SCRIPT=$(SPARE_DIR)/spare_edit.tcl

$(SPARE_RESULTS)/7_2_eco_route.odb: $(SPARE_RESULTS)/7_1_eco_grt.odb $(FLOW_DIR)/eco/eco_route.tcl
	$(SPARE_STAGE_ENV) $(ORFS_SPARE) spare-stage SPARE_SCRIPT=$(FLOW_DIR)/eco/eco_route.tcl

$(SPARE_RESULTS)/6_final.def: $(SPARE_RESULTS)/7_2_eco_route.odb $(FLOW_DIR)/eco/eco_finish.tcl
	$(SPARE_STAGE_ENV) $(ORFS_SPARE) spare-stage SPARE_SCRIPT=$(FLOW_DIR)/eco/eco_finish.tcl
	cp $(SPARE_START)/scan_chains.tsv $(SPARE_RESULTS)/scan_chains.tsv

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def
	$(ORFS_SPARE) do-gds

spare-gds: $(SPARE_RESULTS)/6_final.gds

# Spare list for the hand-off, with the nearest leaf of each clock for every spare flop
$(SPARE_LIST): $(SPARE_RESULTS)/6_final.def $(SPARE_PLACEMENT) $(SPARE_DIR)/spare_list.py
	mkdir -p $(dir $@)
	python3 $(SPARE_DIR)/spare_list.py --def $(SPARE_RESULTS)/6_final.def --placement $(SPARE_PLACEMENT) --out $@

spare-list: $(SPARE_LIST)

# Slack tables of the layout with spares, held to release 1.2's within half a picosecond
$(SPARE_BUILD)/final/pins_func_slow.tsv: $(SPARE_RESULTS)/6_final.def $(RECOVERY_DIR)/slack_table.tcl
	$(call recovery-tables,$(SPARE_RESULTS),$(SPARE_BUILD)/final,$(SPARE_RESULTS)/6_final.spef,$(SPARE_RESULTS)/6_final.spef)

SPARE_WORST_CHANGE := 0.5
spare-check: $(SPARE_BUILD)/final/pins_func_slow.tsv $(SPARE_LIST)
	python3 $(SPARE_DIR)/spare_check.py --def $(SPARE_RESULTS)/6_final.def --lef $(SPARE_LEFS) \
	  --placement $(SPARE_PLACEMENT) --list $(SPARE_LIST) --chains $(SPARE_RESULTS)/scan_chains.tsv \
	  --tie-loads $(SPARE_TIE_LOADS) --start-tables $(RECOVERY_BUILD)/final --final-tables $(SPARE_BUILD)/final \
	  --worst-change $(SPARE_WORST_CHANGE)

spare-layout: recovery-layout
	$(MAKE) spare-gds
	$(MAKE) spare-check

# Checks of the layout with spares that sign-off leaves to the project, as for release 1.2
# The RTL and the synthesized netlist are release 1.1's.
SPARE_CHECK_VARS := FLOW_RESULTS=$(SPARE_RESULTS) CHECK_DESIGN=$(ECO_SOURCE)/design.json \
  RULES_REPORT=$(FLOW_BUILD)/reports/rules_$(SPARE_NAME).txt RULES_SPARES=spare_ \
  VIEWS_RESULTS=$(SPARE_RESULTS) VIEWS_DIR=$(abspath $(SPARE_BUILD))/views CHECK_WORK=$(SPARE_BUILD)/checks
SPARE_PROJECT_CHECKS := spare-check rules-check clock-insertion cell-count-final scan-sim scan-reset-sim \
  xcheck-rtl eco-xcheck-synth xcheck-final power-sources views-check views-compare

.PHONY: spare-views spare-checks spare-judge spare-signoff spare-image
spare-views:
	$(MAKE) views $(SPARE_CHECK_VARS)
	$(MAKE) spare-list

spare-checks:
	@failed=""; \
	for check in $(SPARE_PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SPARE_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "spare-checks: failed:$$failed"; exit 1; }; \
	echo "spare-checks: every project check of the layout with spares passed"

# Sign-off of the layout with spares: the command, then the project's own checks
spare-judge:
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SPARE_NAME) \
	  | tee $(BUILD)/signoff/$(SPARE_NAME).log || true; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(SPARE_NAME).log || failed="sign-off"; \
	$(MAKE) --no-print-directory spare-checks || failed="$$failed project-checks"; \
	test -z "$$failed" || { echo "spare-judge: release 1.3 not signed off, failed: $$failed"; exit 1; }; \
	echo "spare-judge: release 1.3 signed off"

spare-signoff:
	$(MAKE) spare-layout
	$(MAKE) spare-judge

# Picture of the layout with the spares marked by kind
spare-image: $(SPARE_LIST)
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) STAGE_DEF=$(SPARE_RESULTS)/6_final.def \
	  SPARE_LIST=$(abspath $(SPARE_LIST)) IMAGE_WIDTH=800 IMAGE=$(abspath $(SPARE_BUILD))/cube_gather_eco3.png \
	  $(IMAGE_EXE) -gui -no_splash -exit $(SPARE_DIR)/spare_image.tcl

# Clock probe of the spare flops for the run record
.PHONY: spare-clock-probe
spare-clock-probe: $(SPARE_LIST)
	FLOW_PLATFORM=$(FLOW_PLATFORM) LAYOUT_ODB=$(SPARE_RESULTS)/6_final.odb MODE_SDC=$(abspath $(SDC_FUNC)) \
	  SPARE_LIST=$(abspath $(SPARE_LIST)) PROBE_TABLE=$(abspath $(SPARE_BUILD))/clock_probe.tsv \
	  $(OPENROAD_EXE) -no_splash -exit -threads 2 $(SPARE_DIR)/clock_probe.tcl > $(SPARE_BUILD)/clock_probe.log 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/clock_probe.log; exit 1; }
	@grep '^clock_probe:' $(SPARE_BUILD)/clock_probe.log
