# Physical flow of cube_gather

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/cube_gather.v
SDC_FUNC ?= $(PROJECT_DIR)/constraints/cube_gather_func.sdc
FLOW_SDC ?= $(SDC_FUNC)
PLACE_AND_ROUTE ?= openroad
ROUTER_CLOCK_LAYERS ?=
OPENROAD_EXE ?= $(shell command -v $(PLACE_AND_ROUTE))
IMAGE_EXE ?= $(shell command -v openroad)
PYTHON ?= python3
SRAM_MACROS ?= fakeram7_256x32 fakeram_256x64
export SRAM_MACROS
export PYTHONDONTWRITEBYTECODE = 1
# The placer and router give the same layout again only at the same thread count, so the flow runs
# on six threads whatever THREADS the rest of the build uses. The recorded runs were made so.
NUM_CORES := 6

FLOW_PLATFORM := $(FLOW_BUILD)/platform/asap7
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/cube_gather/base
FLOW_FLOORPLAN := $(FLOW_BUILD)/floorplan
FLOW_VT := R L SL
CHANNEL_DENSITY ?= 50
LATEST_DEF = $(lastword $(wildcard $(foreach s,$(PLACE_STAGES),$(FLOW_RESULTS)/$(s).def)))
PLACED_DEF = $(LATEST_DEF)
PLACED_NETLIST = $(LATEST_DEF:.def=.v)

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin, and the *xp* and *x1p* cells crowd the pins. Scan flops stay usable
# so that repair can resize them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Settings of the design, named from the flow folder. A grade's settings include the base file.
FLOW_CONFIG ?= config.mk
FLOW_CONFIGS := $(sort $(FLOW_DIR)/config.mk $(FLOW_DIR)/$(FLOW_CONFIG))

ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(FLOW_CONFIG) FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) \
  WORK_HOME=$(FLOW_BUILD) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
GLOBAL_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
PLACE_STAGES := $(GLOBAL_STAGES) 3_4_place_resized 3_5_place_dp

.PHONY: floorplan place place-global place-image place-congestion floorplan-check flow-rules clean-flow
.PHONY: cts route final gds rules-check clock-insertion final-timing layout-image floorplan-image

# Apply the manufacturability rules to a copy of the platform
$(FLOW_PLATFORM)/padding.tcl: $(wildcard $(FLOW_DIR)/rules/*.py)
	$(PYTHON) $(FLOW_DIR)/rules/platform_copy.py $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)
	$(PYTHON) $(FLOW_DIR)/rules/reserve_m7.py $(FLOW_PLATFORM)
	$(PYTHON) $(FLOW_DIR)/rules/clock_layers.py $(FLOW_PLATFORM)
	$(PYTHON) $(FLOW_DIR)/rules/pad_cells.py $(FLOW_PLATFORM)

flow-rules: $(FLOW_PLATFORM)/padding.tcl

# Size the outline and place the macros and pins from the netlist
# The outline was fixed at RTL freeze: 504 rows give a core of 220.320 x 136.080 um in a die of
# 224.640 x 140.400 um. CORE_ROWS=0 sizes it from the netlist at 52% again.
# A derivative with other macros names a floorplan script of its own.
CORE_ROWS ?= 504
FLOORPLAN_SCRIPT ?= $(FLOW_DIR)/floorplan.py
$(FLOW_FLOORPLAN)/floorplan.mk: $(FLOW_RESULTS)/1_2_yosys.v $(FLOORPLAN_SCRIPT) $(FLOW_PLATFORM)/padding.tcl
	$(PYTHON) $(FLOORPLAN_SCRIPT) --netlist $< --out $(FLOW_FLOORPLAN) --channel-density $(CHANNEL_DENSITY) \
	  --rows $(CORE_ROWS) \
	  --lef $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(SRAM_MACROS:%=$(FLOW_PLATFORM)/lef/%.lef)

# Take the synthesized netlist and constraints as they are. The flow is told never to remake these
# two, so a new netlist or SDC must clear its first database by hand. The copies get the time of
# copying, so that the floorplan follows a netlist restored with an older date. A change to the
# flow's own settings or scripts starts it again from the netlist, since the flow does not track them.
FLOW_SCRIPTS := $(FLOW_CONFIGS) $(FLOW_DIR)/pdn.tcl $(wildcard $(FLOW_DIR)/hooks/*.tcl $(FLOW_DIR)/scan/*.tcl) \
  $(if $(filter-out config.mk,$(FLOW_CONFIG)),$(wildcard $(dir $(FLOW_DIR)/$(FLOW_CONFIG))*.tcl))

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FLOW_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	cp $(SYNTH_NETLIST) $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	cp $< $@

FLOW_INPUTS := $(FLOW_FLOORPLAN)/floorplan.mk $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# Write each new stage database as DEF and Verilog for the open tools and the equivalence check
define write-stages
	for stage in $(1); do \
	  if [ $(FLOW_RESULTS)/$$stage.odb -nt $(FLOW_RESULTS)/$$stage.def ]; then \
	    STAGE_ODB=$(FLOW_RESULTS)/$$stage.odb STAGE_DEF=$(FLOW_RESULTS)/$$stage.def \
	      STAGE_NETLIST=$(FLOW_RESULTS)/$$stage.v $(OPENROAD_EXE) -exit -no_splash $(FLOW_DIR)/write_def.tcl \
	      > $(FLOW_BUILD)/logs/asap7/cube_gather/base/$$stage.def.log 2>&1 || exit 1; \
	    echo "flow: $$stage.def and $$stage.v written"; \
	  fi; \
	done
endef

floorplan: $(FLOW_INPUTS)
	$(ORFS) floorplan
	$(call write-stages,$(FLOORPLAN_STAGES))

place-global: $(FLOW_INPUTS)
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -f $(foreach s,3_4_place_resized 3_5_place_dp,$(FLOW_RESULTS)/$(s).def $(FLOW_RESULTS)/$(s).v)
	$(call write-stages,$(FLOORPLAN_STAGES) $(GLOBAL_STAGES))

place: $(FLOW_INPUTS)
	$(ORFS) place
	$(call write-stages,$(FLOORPLAN_STAGES) $(PLACE_STAGES))

# Clock tree, routing and final stages. These run at the slow and fast corners. The fillers are
# given here, because the platform appends its decap cells to any list of the design's own, and
# decap cells put in after routing can break the spacing to wires.
ROUTE_CORNERS ?= slow fast
ROUTE_FILL := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
ORFS_ROUTE = $(ORFS) CORNERS="$(ROUTE_CORNERS)" FILL_CELLS="$(ROUTE_FILL)" CLOCK_TRUNK_TCL=$(ROUTER_CLOCK_LAYERS)
ROUTE_SCRIPTS := $(FLOW_DIR)/config_route.mk $(wildcard $(FLOW_DIR)/cts/*.tcl $(FLOW_DIR)/route/*.tcl)
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

# Start again from the placement when a setting or hook of the later stages changes
$(FLOW_RESULTS)/route_settings.stamp: $(ROUTE_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_BUILD)/reports/asap7/cube_gather/base/congestion*.rpt
	touch $@

cts: place $(FLOW_RESULTS)/route_settings.stamp
	$(ORFS_ROUTE) cts
	$(call write-stages,4_1_cts)

route: cts
	$(ORFS_ROUTE) route
	$(call write-stages,5_1_grt 5_route)

final: route
	$(ORFS_ROUTE) finish
	@ls -l $(FINAL_DEF) $(FINAL_GDS)

gds: final

# Hold the routed layout to the three manufacturability rules
RULES_REPORT = $(FLOW_BUILD)/reports/rules.txt
rules-check:
	$(PYTHON) $(FLOW_DIR)/check_rules.py --def $(FINAL_DEF) --report $(RULES_REPORT) \
	  --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(SRAM_MACROS:%=$(FLOW_PLATFORM)/lef/%.lef) \
	  --tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl $(if $(RULES_SPARES),--spare-prefix $(RULES_SPARES))

# Measure the tex_clk insertion delay at the slow corner on the final layout
# The log goes below the checks' work folder, which is the build folder for release 1.0.
INSERTION_LIMIT ?= 350
INSERTION_LOG = $(CHECK_WORK)/flow/logs/clock_insertion.log
clock-insertion:
	mkdir -p $(dir $(INSERTION_LOG))
	status=0; FLOW_PLATFORM=$(FLOW_PLATFORM) CLOCK=tex_clk LIMIT_PS=$(INSERTION_LIMIT) \
	  STAGE_DEF=$(FINAL_DEF) STAGE_SPEF=$(FINAL_DEF:.def=.spef) CONSTRAINTS_SDC=$(abspath $(SDC_FUNC)) \
	  $(OPENROAD_EXE) -exit -no_splash $(PROJECT_DIR)/scripts/clock_insertion.tcl > $(INSERTION_LOG) 2>&1 \
	  || status=$$?; grep clock_insertion: $(INSERTION_LOG) || true; exit $$status

# Time the final layout in each mode and at each corner, in a session of its own as at sign-off
SDC_SHIFT ?= $(PROJECT_DIR)/constraints/cube_gather_shift.sdc
final-timing:
	mkdir -p $(FLOW_BUILD)/reports
	for run in func:$(abspath $(SDC_FUNC)) shift:$(abspath $(SDC_SHIFT)); do \
	  for corner in slow fast; do \
	    report=$(FLOW_BUILD)/reports/final_timing_$${run%%:*}_$$corner.rpt; \
	    FLOW_PLATFORM=$(FLOW_PLATFORM) MODE=$${run%%:*} MODE_SDC=$${run#*:} CORNER=$$corner STAGE_DEF=$(FINAL_DEF) \
	      STAGE_SPEF=$(FINAL_DEF:.def=.spef) $(OPENROAD_EXE) -exit -no_splash $(FLOW_DIR)/final_timing.tcl \
	      > $$report 2>&1 || { tail -5 $$report; exit 1; }; \
	    grep final_timing: $$report; \
	  done; \
	done

# Small picture of the final layout
layout-image:
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) STAGE_DEF=$(FINAL_DEF) \
	  IMAGE_WIDTH=800 IMAGE=$(FLOW_BUILD)/cube_gather_layout.png $(IMAGE_EXE) -no_splash -exit $(FLOW_DIR)/layout_image.tcl

# Small picture of the floorplan: macros, the registers of each unit and the pins
# Labels and highlights are drawn only in GUI mode, so the GUI runs on the offscreen platform.
floorplan-image:
	mkdir -p $(FLOW_BUILD)
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) STAGE_DEF=$(FINAL_DEF) \
	  IMAGE_WIDTH=800 IMAGE=$(FLOW_BUILD)/cube_gather_floorplan.png $(IMAGE_EXE) -gui -no_splash -exit $(FLOW_DIR)/floorplan_image.tcl

# Picture of the latest placement
place-image:
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) \
	  STAGE_DEF=$(LATEST_DEF) \
	  IMAGE=$(FLOW_BUILD)/cube_gather_placed.png $(IMAGE_EXE) -no_splash -exit $(FLOW_DIR)/save_image.tcl

# Route the latest placement globally for its congestion
place-congestion:
	cd $(FLOW_BUILD) && PLATFORM_DIR=$(FLOW_PLATFORM) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  STAGE_ODB=$(lastword $(wildcard $(foreach s,$(PLACE_STAGES),$(FLOW_RESULTS)/$(s).odb))) \
	  CONGESTION_REPORT=$(FLOW_BUILD)/reports/congestion.rpt \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) $(FLOW_DIR)/congestion.tcl 2>&1 | tee $(FLOW_BUILD)/logs/congestion.log

# Hold the placement to the floorplan
FLOORPLAN_PLAN ?= rows
floorplan-check:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --plan $(FLOORPLAN_PLAN) --build $(FLOW_BUILD) --def $(LATEST_DEF) $(addprefix --config ,$(FLOW_DIR)/config.mk $(filter-out $(FLOW_DIR)/config.mk,$(FLOW_CONFIGS))) --require-scan

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
	  $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/platform
