# Hand-off views of the final layout

VIEWS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/views

# Layout to take the views from, and their folder
# Another layout's views go to a folder of their own, for example
# make views views-check VIEWS_RESULTS=build/trial/results VIEWS_DIR=build/trial/views
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CORNERS := ss ff tt
VIEWS_MODES := func shift
VIEWS_FINAL := $(VIEWS_RESULTS)/6_final.def $(VIEWS_RESULTS)/6_final.gds $(VIEWS_RESULTS)/scan_chains.tsv
VIEWS_READER ?= openroad
VIEWS_STA ?= sta
VIEWS_YOSYS ?= yosys

VIEW_GDS := $(VIEWS_DIR)/cube_gather.gds
VIEW_LEF := $(VIEWS_DIR)/cube_gather.lef
VIEW_NETLIST := $(VIEWS_DIR)/cube_gather.v
VIEW_PHYSICAL_NETLIST := $(VIEWS_DIR)/cube_gather_physical.v
VIEW_LIBS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/cube_gather_%.lib)
VIEW_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/cube_gather_%.spef)
VIEW_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/cube_gather_$(mode)_%.sdc))
VIEW_CHAINS := $(VIEWS_DIR)/cube_gather_scan_chains.tsv
VIEWS := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) \
  $(VIEW_CHAINS)

corner_name = $(patsubst ss,slow,$(patsubst ff,fast,$(patsubst tt,typical,$(1))))

# A view that the tool did not write, or wrote empty, stops the build.
define view-written
	@test -s $(1) || { echo "views: FAIL $(notdir $(1)) is missing or empty"; exit 1; }
endef

define view-session
	mkdir -p $(VIEWS_LOGS)
	FLOW_PLATFORM=$(FLOW_PLATFORM) FINAL_DEF=$(VIEWS_RESULTS)/6_final.def $(2) \
	  $(OPENROAD_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/$(1) > $(VIEWS_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/$(3).log; exit 1; }
	@grep '^views:' $(VIEWS_LOGS)/$(3).log
endef

.PHONY: views views-check views-compare

views: $(VIEWS)
	@ls -l $(VIEWS)

$(VIEWS_FINAL):
	@echo "views: $@ is missing, run make final first or name a finished layout in VIEWS_RESULTS"; exit 1

# GDS
$(VIEW_GDS): $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@
	$(call view-written,$@)

# Abstract
$(VIEW_LEF): $(VIEWS_RESULTS)/6_final.def $(VIEWS_SCRIPTS)/abstract.tcl
	$(call view-session,abstract.tcl,VIEW_LEF=$@,abstract)
	$(call view-written,$@)

# Netlists
$(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) &: $(VIEWS_RESULTS)/6_final.def $(VIEWS_SCRIPTS)/netlist.tcl
	$(call view-session,netlist.tcl,VIEW_NETLIST=$(VIEW_NETLIST) VIEW_PHYSICAL_NETLIST=$(VIEW_PHYSICAL_NETLIST),netlist)
	$(call view-written,$(VIEW_NETLIST))
	$(call view-written,$(VIEW_PHYSICAL_NETLIST))

# Parasitics, one corner a session
$(VIEWS_DIR)/cube_gather_%.spef: $(VIEWS_RESULTS)/6_final.def $(VIEWS_SCRIPTS)/extract.tcl
	$(call view-session,extract.tcl,CORNER=$(call corner_name,$*) VIEW_SPEF=$@,extract_$*)
	$(call view-written,$@)

# Functional constraints for the timing models, without the port drive
$(VIEWS_LOGS)/cube_gather_model.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS_LOGS)
	grep -v '^set_driving_cell' $< > $@
	grep -q '^create_clock' $@

# Timing models, one corner a session
$(VIEWS_DIR)/cube_gather_%.lib: $(VIEWS_DIR)/cube_gather_%.spef $(VIEWS_LOGS)/cube_gather_model.sdc $(VIEWS_SCRIPTS)/timing_model.tcl
	$(call view-session,timing_model.tcl,CORNER=$(call corner_name,$*) MODEL_SDC=$(VIEWS_LOGS)/cube_gather_model.sdc VIEW_SPEF=$< VIEW_LIB=$@,timing_model_$*)
	$(call view-written,$@)

# Constraints of one mode and corner, written by the timer from the project's own on the final layout
define view-constraints
	$(call view-session,constraints.tcl,MODE=$(1) CORNER=$* MODE_SDC=$< VIEW_SPEF=$(word 2,$^) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$@,constraints_$(1)_$*)
	$(call view-written,$@)
endef

$(VIEWS_DIR)/cube_gather_func_%.sdc: $(abspath $(SDC_FUNC)) $(VIEWS_DIR)/cube_gather_%.spef \
  $(VIEWS_RESULTS)/6_final.def $(VIEWS_SCRIPTS)/constraints.tcl
	$(call view-constraints,func)

$(VIEWS_DIR)/cube_gather_shift_%.sdc: $(abspath $(SDC_SHIFT)) $(VIEWS_DIR)/cube_gather_%.spef \
  $(VIEWS_RESULTS)/6_final.def $(VIEWS_SCRIPTS)/constraints.tcl
	$(call view-constraints,shift)

# Scan chains of the final netlist, in shift order
$(VIEW_CHAINS): $(VIEWS_RESULTS)/scan_chains.tsv
	mkdir -p $(VIEWS_DIR)
	cp $< $@
	$(call view-written,$@)

# Read every view back in the open tools
# The derivative with 256x128 data SRAMs holds 8 macros.
SRAM_COUNT ?= 12
VIEWS_CHECK_ENV = FLOW_PLATFORM=$(FLOW_PLATFORM) VIEWS_DIR=$(VIEWS_DIR) SRAM_COUNT=$(SRAM_COUNT)

views-check: $(VIEWS)
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_CHECK_ENV) $(VIEWS_READER) -exit -no_splash $(VIEWS_SCRIPTS)/check_lef.tcl > $(VIEWS_LOGS)/check_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/check_lef.log; exit 1; }
	@grep '^views_check:' $(VIEWS_LOGS)/check_lef.log
	@for netlist in $(notdir $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST)); do \
	  $(VIEWS_CHECK_ENV) NETLIST=$$netlist $(VIEWS_READER) -exit -no_splash $(VIEWS_SCRIPTS)/check_netlist.tcl \
	    > $(VIEWS_LOGS)/check_$${netlist%.v}.log 2>&1 || { tail -20 $(VIEWS_LOGS)/check_$${netlist%.v}.log; exit 1; }; \
	  grep '^views_check:' $(VIEWS_LOGS)/check_$${netlist%.v}.log; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_CHECK_ENV) CORNER=$$corner $(VIEWS_STA) -no_splash -exit $(VIEWS_SCRIPTS)/check_timing_views.tcl \
	    > $(VIEWS_LOGS)/check_timing_views_$$corner.log 2>&1 || { tail -20 $(VIEWS_LOGS)/check_timing_views_$$corner.log; exit 1; }; \
	  grep '^views_check:' $(VIEWS_LOGS)/check_timing_views_$$corner.log; \
	  $(VIEWS_YOSYS) -q -l $(VIEWS_LOGS)/check_yosys_$$corner.log \
	    -p "read_liberty -lib $(VIEWS_DIR)/cube_gather_$$corner.lib; select -assert-mod-count 1 =cube_gather" \
	    || { echo "views_check: FAIL yosys did not read cube_gather_$$corner.lib"; exit 1; }; \
	  echo "views_check: cube_gather_$$corner.lib read by yosys, cell cube_gather found"; \
	done
	@for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    log=$(VIEWS_LOGS)/check_constraints_$${mode}_$$corner.log; \
	    $(VIEWS_CHECK_ENV) MODE=$$mode CORNER=$$corner $(VIEWS_STA) -no_splash -exit $(VIEWS_SCRIPTS)/check_constraints.tcl \
	      > $$log 2>&1 || { grep '^views_check:' $$log; tail -1 $$log | grep -v '^views_check:' | cut -c1-300; exit 1; }; \
	    grep '^views_check:' $$log; \
	  done; \
	done

# Port slacks of each hand-off SDC against the project's constraints, at the SDC's own corner
# Each set of constraints is timed in a session of its own with the same parasitics. A hand-off slack
# above the project's by more than VIEWS_COMPARE_LIMIT (ps) fails, because the cluster would then
# time that port more kindly than the block's own constraints do.
VIEWS_COMPARE_DIR := $(VIEWS_LOGS)/compare
VIEWS_COMPARE_TABLE := $(VIEWS_LOGS)/constraints_compare.txt
VIEWS_COMPARE_LIMIT ?= 0.5

views-compare: $(VIEW_SDCS) $(VIEW_SPEFS) $(VIEWS_RESULTS)/6_final.def
	mkdir -p $(VIEWS_COMPARE_DIR)
	@for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    for source in project handoff; do \
	      if [ $$source = project ]; then sdc=$(abspath $(SDC_FUNC)); test $$mode = shift && sdc=$(abspath $(SDC_SHIFT)); \
	      else sdc=$(VIEWS_DIR)/cube_gather_$${mode}_$$corner.sdc; fi; \
	      run=$(VIEWS_COMPARE_DIR)/$${source}_$${mode}_$$corner; \
	      FLOW_PLATFORM=$(FLOW_PLATFORM) FINAL_DEF=$(VIEWS_RESULTS)/6_final.def MODE=$$mode CORNER=$$corner SOURCE=$$source \
	        COMPARE_SDC=$$sdc VIEW_SPEF=$(VIEWS_DIR)/cube_gather_$$corner.spef COMPARE_TABLE=$$run.tsv \
	        $(OPENROAD_EXE) -exit -no_splash $(VIEWS_SCRIPTS)/compare_constraints.tcl > $$run.log 2>&1 \
	        || { grep '^views_compare:' $$run.log; tail -5 $$run.log; exit 1; }; \
	      grep '^views_compare:' $$run.log; \
	    done; \
	  done; \
	done
	$(PYTHON) $(VIEWS_SCRIPTS)/compare_constraints.py $(VIEWS_COMPARE_DIR) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	  --limit $(VIEWS_COMPARE_LIMIT) --out $(VIEWS_COMPARE_TABLE)
