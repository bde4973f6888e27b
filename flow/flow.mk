# Physical flow of cube_gather

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/cube_gather.v
SDC_FUNC ?= $(PROJECT_DIR)/constraints/cube_gather_func.sdc
FLOW_SDC ?= $(SDC_FUNC)
PLACE_AND_ROUTE ?= openroad
OPENROAD_EXE ?= $(shell command -v $(PLACE_AND_ROUTE))
IMAGE_EXE ?= $(shell command -v openroad)
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1
NUM_CORES ?= $(or $(THREADS),4)

FLOW_PLATFORM := $(FLOW_BUILD)/platform/asap7
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/cube_gather/base
FLOW_FLOORPLAN := $(FLOW_BUILD)/floorplan
FLOW_VT := R L SL
LATEST_DEF = $(lastword $(wildcard $(foreach s,$(PLACE_STAGES),$(FLOW_RESULTS)/$(s).def)))
PLACED_DEF = $(LATEST_DEF)
PLACED_NETLIST = $(LATEST_DEF:.def=.v)

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin, and the *xp* and *x1p* cells crowd the pins. Scan flops stay usable
# so that repair can resize them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) \
  WORK_HOME=$(FLOW_BUILD) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
GLOBAL_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
PLACE_STAGES := $(GLOBAL_STAGES) 3_4_place_resized 3_5_place_dp

.PHONY: floorplan place place-global place-image place-congestion floorplan-check flow-rules clean-flow

# Apply the manufacturability rules to a copy of the platform
$(FLOW_PLATFORM)/padding.tcl: $(wildcard $(FLOW_DIR)/rules/*.py)
	$(PYTHON) $(FLOW_DIR)/rules/platform_copy.py $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)
	$(PYTHON) $(FLOW_DIR)/rules/reserve_m7.py $(FLOW_PLATFORM)
	$(PYTHON) $(FLOW_DIR)/rules/clock_layers.py $(FLOW_PLATFORM)
	$(PYTHON) $(FLOW_DIR)/rules/pad_cells.py $(FLOW_PLATFORM)

flow-rules: $(FLOW_PLATFORM)/padding.tcl

# Size the outline and place the macros and pins from the netlist
$(FLOW_FLOORPLAN)/floorplan.mk: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_DIR)/floorplan.py $(FLOW_PLATFORM)/padding.tcl
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $< --out $(FLOW_FLOORPLAN) \
	  --lef $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef

# Take the synthesized netlist and constraints as they are. The flow is told never to remake these
# two, so a new netlist or SDC must clear its first database by hand. The copies get the time of
# copying, so that the floorplan follows a netlist restored with an older date. A change to the
# flow's own settings or scripts starts it again from the netlist, since the flow does not track them.
FLOW_SCRIPTS := $(FLOW_DIR)/config.mk $(FLOW_DIR)/pdn.tcl $(wildcard $(FLOW_DIR)/hooks/*.tcl $(FLOW_DIR)/scan/*.tcl)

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
floorplan-check:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --build $(FLOW_BUILD) --def $(LATEST_DEF) --config $(FLOW_DIR)/config.mk

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
	  $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/platform
