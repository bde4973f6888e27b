# Cube-map gather unit

TOP := cube_gather
THREADS ?= 4
BUILD := build
CONFIG := signoff/$(TOP).toml
DESIGN := design.json

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

include tools/tools.mk tools/xcheck.mk tools/scan_sim.mk tools/unit_sim.mk

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(PLATFORM_DIR)/lef
VT_FLAVOURS := RVT LVT SLVT
VT_TAGS := R L SL
# SRAM masters, which the derivative with 256x128 data SRAMs gives on its own command line
SRAM_MACROS ?= fakeram7_256x32 fakeram_256x64
export SRAM_MACROS
MACROS := $(SRAM_MACROS)

# Slow-corner Liberty, a library in ps first and the macros last
LIBERTY_SS := \
  $(foreach vt,$(VT_FLAVOURS),$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach vt,$(VT_FLAVOURS),$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(foreach vt,$(VT_FLAVOURS),$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach vt,$(VT_FLAVOURS),$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach vt,$(VT_FLAVOURS),$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
LEF_FILES := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

# Constraints
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc

# Sources
RTL_FILES := $(shell python3 scripts/design_files.py $(DESIGN) files)

# Synthesis results
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages

.PHONY: cycle20-paths all synth bench bench-sim model model-mutants mutant-proofs place equiv equiv-synth early quick ci power-sources power-sources-update worst-paths cell-count-final scan-sim scan-reset-sim xcheck-rtl xcheck-synth xcheck-final signoff signoff-base signoff-base-layout signoff-base-judge clean
.DELETE_ON_ERROR:

all: synth place equiv final views

include flow/flow.mk
include flow/views.mk
include flow/eco/eco.mk
include flow/recovery/recovery.mk
include flow/spare/spare.mk
include flow/metal/metal.mk
include flow/grade/grade.mk
include flow/ready/ready.mk
include flow/data128/data128.mk

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/rtl.f: $(DESIGN)
	mkdir -p $(SYNTH_DIR)
	python3 scripts/design_files.py $(DESIGN) files > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/rtl.f $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	rm -rf $(SYNTH_STAGES)
	@echo "synth: $(TOP) from $(DESIGN), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_LIBERTY="$(LIBERTY_SS)" SYNTH_LEF="$(LEF_FILES)" \
	  $(SYNTHESIZE) $(TOP) $(SYNTH_DIR)/rtl.f $(SDC_FUNC) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	@python3 scripts/cell_count.py $@ --liberty $(LIBERTY_SS) $(addprefix --macro ,$(MACROS)) \
	  --max-slvt-percent 25 | tee $(SYNTH_DIR)/cell_count.txt

# Testbench, every run, through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# Testbench, every run, in four states
bench-sim:
	python3 scripts/run_bench.py $(DESIGN) --out $(BUILD)/testbench/four_state --four-state "$(SIMULATE)"

# Register port unit testbench
# The first argument is the root of the project or of a patched copy, whose RTL and testbench run,
# the second the work folder and the third the tex_clk period in ps. An empty period keeps the
# testbench's own 937 ps. The run passes only on the PASS line and the simulator's exit 0.
# TEX_PERIOD_PS=833 on the command line runs unit-control at another period, and SEED=N draws
# other random traffic.
CONTROL_BENCH_FILES := sim/ICGx1_ASAP7_75t_R.sv tests/unit/control_tb.sv

define control-bench
	@rm -rf $(2) && mkdir -p $(2)
	@{ python3 scripts/design_files.py $(1)/design.json files; printf '%s\n' $(CONTROL_BENCH_FILES); } \
	  | sed 's|^|$(abspath $(1))/|' > $(2)/files.f
	@echo "$@: control_tb on $(1) at tex_clk $(or $(3),937.0 (default)) ps, log in $(2)/control_tb.log"
	@start=$$(date +%s); status=0; \
	( cd $(2) && $(call UNIT_SIMULATE,control_tb,$(if $(3),TEX_PERIOD_PS=$(3)),files.f) ) > $(2)/control_tb.log 2>&1 || status=$$?; \
	grep -E '^control_tb:|^checked|ERROR|rror' $(2)/control_tb.log | grep -v 'FAIL control_tb' | head -n 15 || true; \
	grep -E '^PASS control_tb|FAIL control_tb' $(2)/control_tb.log || true; \
	echo "$@: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	if grep -q '^PASS control_tb$$' $(2)/control_tb.log && test $$status = 0; then \
	  echo "$@: pass"; \
	else \
	  echo "$@: FAIL, log in $(2)/control_tb.log"; exit 1; \
	fi
endef

.PHONY: unit-control
unit-control:
	$(call control-bench,.,$(BUILD)/unit/control,$(TEX_PERIOD_PS))

# Protocol models, outside CI
MODEL_DIR := $(BUILD)/model
MODEL_NAMES := regport cache_pipeline
MODEL_THREADS ?= 2

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when its verifier ends and finds no error within five minutes.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@echo "model: checking $*"
	@rm -f $@
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	@grep "states," $(MODEL_DIR)/$*.log
	touch $@

# Each mutant breaks one rule of the specification and must make its model fail.
MODEL_MUTANTS := \
  regport:recover_acknowledges:s/RECOVER_EXECUTES:\ true/RECOVER_EXECUTES:\ false/ \
  regport:short_tex_reset:s/TEX_RESET_EDGES:\ 18/TEX_RESET_EDGES:\ 12/ \
  regport:no_busy_guard:s/\ \&\ !ack_second\ \&\ !busy_second\;/\ \\\&\ !ack_second\;/ \
  cache_pipeline:no_tag_clear:s/issue.kind\ :=\ slot_clear\;/issue.kind\ :=\ slot_idle\;/ \
  cache_pipeline:no_fill_bypass:s/if\ s2.fill\ \&\ s2.fill_index\ =\ list_slot\(n\)\ then/if\ false\ then/

model-mutants:
	mkdir -p $(MODEL_DIR)/mutants
	@set -e; for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; tag=$${rest%%:*}; edit=$${rest#*:}; \
	  echo "model mutant: $$name $$tag"; \
	  sed -e "$$edit" model/$$name.m > $(MODEL_DIR)/mutants/$$tag.m; \
	  cmp -s model/$$name.m $(MODEL_DIR)/mutants/$$tag.m && { echo "mutant $$tag changed nothing"; exit 1; }; \
	  rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $(MODEL_DIR)/mutants/$$tag.c $(MODEL_DIR)/mutants/$$tag.m; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/mutants/$$tag $(MODEL_DIR)/mutants/$$tag.c -lpthread; \
	  if timeout 300 $(MODEL_DIR)/mutants/$$tag > $(MODEL_DIR)/mutants/$$tag.log 2>&1; then \
	    echo "mutant $$tag passed its model"; exit 1; fi; \
	  message=$$(grep -A2 "error trace for\|violated" $(MODEL_DIR)/mutants/$$tag.log | sed -n 3p || true); \
	  test -n "$$message" || message=$$(grep -m1 "not hit" $(MODEL_DIR)/mutants/$$tag.log || true); \
	  echo "$${message:-	the model failed, with no message read from its log}"; \
	done

# Proofs for the surviving mutants
mutant-proofs:
	python3 tests/formal/mutant_proofs.py

# Equivalence with the RTL
EQUIV_ENV := EQ_TOP=$(TOP) EQ_FILE_LIST=$(SYNTH_DIR)/rtl.f EQ_THREADS=$(THREADS) EQ_BUDGET=1800 \
  EQ_LIBERTY="$(LIBERTY_SS)"

equiv-synth: $(SYNTH_NETLIST)
	@$(EQUIV_ENV) $(PROVE_EQUAL) $(SYNTH_NETLIST) $(SYNTH_STAGES) $(SYNTH_DIR)/eq_synth

equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "equiv: the flow names no placed netlist"; exit 1; }
	@$(EQUIV_ENV) $(PROVE_EQUAL) $(PLACED_NETLIST) $(SYNTH_STAGES) $(SYNTH_DIR)/eq_place

# Sign-off runs
quick:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/quick

early: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "early: the flow names no placed DEF"; exit 1; }
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# Work folder of the project's own checks of a layout
# Each later release's *_CHECK_VARS point it at a folder of that release, so that the checks of two
# releases can run side by side. Release 1.0's checks write straight into the build folder.
CHECK_WORK := $(BUILD)

# Design whose RTL the checks read
# A later release names its patched copy here and not in DESIGN, which also feeds release 1.0's
# synthesis: a copy written after that synthesis would otherwise start it again, and the layouts
# after it, while other judgements read them.
CHECK_DESIGN = $(DESIGN)

# Supply feed points where the cluster's M8 straps cross the block's M7 straps
# The committed file is the one that signed off, so a regenerated file that differs stops the run.
# After a deliberate change of the grid or the offsets, make power-sources-update writes it anew.
POWER_STRAP_FIRST ?= --first VDD 3.2 --first VSS 9.6
POWER_SOURCES := signoff/$(TOP).power.toml
POWER_SOURCES_NEW := $(CHECK_WORK)/signoff/$(TOP).power.toml

power-sources:
	mkdir -p $(dir $(POWER_SOURCES_NEW))
	python3 scripts/power_sources.py $(FINAL_DEF) $(POWER_STRAP_FIRST) --out $(POWER_SOURCES_NEW)
	@cmp -s $(POWER_SOURCES) $(POWER_SOURCES_NEW) || { \
	  diff -u $(POWER_SOURCES) $(POWER_SOURCES_NEW) | head -12 || true; \
	  echo "power-sources: FAIL the feed points regenerated from $(notdir $(FINAL_DEF)) differ from $(POWER_SOURCES)"; \
	  echo "power-sources: check the grid and offsets, then run make power-sources-update and commit the file"; \
	  exit 1; }
	@echo "power-sources: $(POWER_SOURCES) matches the final layout"

power-sources-update:
	python3 scripts/power_sources.py $(FINAL_DEF) $(POWER_STRAP_FIRST) --out $(POWER_SOURCES)

# Checks of the final layout that sign-off leaves to the project
FINAL_NETLIST = $(FINAL_DEF:.def=.v)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS := sim/ICGx1_ASAP7_75t_R.sv $(MACROS:%=sim/%.sv)
PROJECT_CHECKS := floorplan-check rules-check clock-insertion cell-count-final scan-sim scan-reset-sim xcheck-rtl xcheck-synth xcheck-final \
  mutant-proofs views-check views-compare

cell-count-final:
	python3 scripts/cell_count.py $(FINAL_NETLIST) --liberty $(LIBERTY_SS) $(addprefix --macro ,$(MACROS)) \
	  --max-slvt-percent 25

scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.tsv \
	  --cell-library $(CELL_MODELS) --models $(SIM_MODELS) --work $(CHECK_WORK)/scan/sim --simulator "$(SCAN_SIMULATE)"

scan-reset-sim:
	python3 scripts/scan_reset_sim.py --netlist $(FINAL_NETLIST) --design $(CHECK_DESIGN) --chains $(FLOW_RESULTS)/scan_chains.tsv \
	  --cell-library $(CELL_MODELS) --models $(SIM_MODELS) --work $(CHECK_WORK)/scan/reset --simulator "$(SCAN_RESET_SIMULATE)"

xcheck-rtl:
	python3 scripts/reset_xcheck.py --design $(CHECK_DESIGN) --models $(SIM_MODELS) \
	  --work $(CHECK_WORK)/xcheck/rtl --simulator "$(XCHECK_SIMULATE)"

xcheck-synth: $(SYNTH_NETLIST)
	python3 scripts/reset_xcheck.py --netlist $(SYNTH_NETLIST) --cell-library $(CELL_MODELS) --models $(SIM_MODELS) \
	  --work $(CHECK_WORK)/xcheck/synth --simulator "$(XCHECK_SIMULATE)"

xcheck-final:
	python3 scripts/reset_xcheck.py --netlist $(FINAL_NETLIST) --cell-library $(CELL_MODELS) --models $(SIM_MODELS) \
	  --work $(CHECK_WORK)/xcheck/final --simulator "$(XCHECK_SIMULATE)"

# Whole sign-off of every release
# Release 1.0 is built from the RTL to GDS, release 1.1 (the ECO) on its routed layout, release 1.2
# (the recovery) on that, release 1.3 (the spare cells) on that, release 1.4 (the metal-only change)
# on that, release 1.5 (the 1.2 GHz grade) after it, release 1.6 (fill_addr_ready at 515 ps) on
# release 1.4's layout and release 1.7 (the 256x128 data SRAMs) after it, so the layouts run in
# turn. A release's judgement, the command and the project's own checks, needs only its own layout
# and writes only its own folders, so judgements run side by side as their layouts come out. Cores bound them: up to SIGNOFF_JOBS jobs at once (the
# layouts count as one), each judgement on THREADS threads next to a layout on the flow's six.
# Memory bounds them too: a judgement starts only when the machine's available memory, less what the
# judgements already started may still add, holds its peak in JUDGE_MEMORY plus
# SIGNOFF_MEMORY_RESERVE GB, because the machine is shared with other runs and the kernel kills a
# judgement that runs out. Every judgement runs even after a failure, so that one run lists all the
# work that is left.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and make signoff-memory-update then copies each
# judgement's measured peak into JUDGE_MEMORY. Both are then committed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 3
SIGNOFF_MEMORY_RESERVE ?= 4
SIGNOFF_STATUS := $(BUILD)/signoff/status
JUDGE_MEMORY := signoff/judge_memory.tsv
MEMORY_GATE := python3 scripts/memory_gate.py
RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@start=$$(date +%s); \
	$(MAKE) -j$(SIGNOFF_JOBS) -k --no-print-directory $(addprefix judge-,$(RELEASES)) || true; \
	failed=""; \
	for release in $(RELEASES); do \
	  case $$(cat $(SIGNOFF_STATUS)/$$release 2>/dev/null || echo none) in \
	    pass) echo "signoff: release $$release signed off";; \
	    open) echo "signoff: release $$release open on signoff/pending";; \
	    fail) echo "signoff: release $$release failed"; failed="$$failed $$release";; \
	    *) echo "signoff: release $$release failed, its layout or an earlier one did not finish"; failed="$$failed $$release";; \
	  esac; \
	done; \
	echo "signoff: whole run took $$(( ($$(date +%s) - start) / 60 )) min"; \
	test -z "$$failed" || { echo "signoff: not signed off, releases failed:$$failed"; exit 1; }

.PHONY: signoff-memory-update
signoff-memory-update:
	$(MEMORY_GATE) update --table $(JUDGE_MEMORY) --status $(SIGNOFF_STATUS)

# Layouts, each from the one before
# Each calls the next release's stages alone, because the release targets would go back over the
# earlier layouts while a judgement reads them.
.PHONY: $(addprefix layout-,$(RELEASES)) $(addprefix judge-,$(RELEASES))
layout-1.0:
	$(MAKE) -j1 --no-print-directory signoff-base-layout
layout-1.1: layout-1.0
	$(MAKE) -j1 --no-print-directory eco-layout
layout-1.2: layout-1.1
	$(MAKE) -j1 --no-print-directory recovery-gds
	$(MAKE) -j1 --no-print-directory recovery-check
layout-1.3: layout-1.2
	$(MAKE) -j1 --no-print-directory spare-gds
	$(MAKE) -j1 --no-print-directory spare-check
layout-1.4: layout-1.3
	$(MAKE) -j1 --no-print-directory metal-synth
	$(MAKE) -j1 --no-print-directory metal-plan
	$(MAKE) -j1 --no-print-directory metal-gds
	$(MAKE) -j1 --no-print-directory metal-check
	$(MAKE) -j1 --no-print-directory metal-reference
layout-1.5: layout-1.4
	$(MAKE) -j1 --no-print-directory grade-signoff-layout
layout-1.6: layout-1.5
	$(MAKE) -j1 --no-print-directory ready-design
	$(MAKE) -j1 --no-print-directory ready-gds
	$(MAKE) -j1 --no-print-directory ready-check
layout-1.7: layout-1.6
	$(MAKE) -j1 --no-print-directory data128-signoff-layout

# Judgements, each behind the memory gate and leaving its verdict for the summary above
# The third argument names the judgement's log of the command, whose OPEN verdict marks the release
# as open on signoff/pending.
define judge-release
	@echo "signoff: judging release $(1)"
	@if $(MEMORY_GATE) run --table $(JUDGE_MEMORY) --status $(SIGNOFF_STATUS) --reserve $(SIGNOFF_MEMORY_RESERVE) \
	  --release $(1) --judgement $(2) -- $(MAKE) -j1 --no-print-directory $(2); then \
	  if grep -q '^SIGNOFF OPEN' $(BUILD)/signoff/$(3).log; then echo open; else echo pass; fi > $(SIGNOFF_STATUS)/$(1); \
	  else echo fail > $(SIGNOFF_STATUS)/$(1); fi
endef
judge-1.0: layout-1.0
	$(call judge-release,1.0,signoff-base-judge,full)
judge-1.1: layout-1.1
	$(call judge-release,1.1,eco-judge,$(ECO_NAME))
judge-1.2: layout-1.2
	$(call judge-release,1.2,recovery-judge,$(RECOVERY_NAME))
judge-1.3: layout-1.3
	$(call judge-release,1.3,spare-judge,$(SPARE_NAME))
judge-1.4: layout-1.4
	$(call judge-release,1.4,metal-judge,$(METAL_NAME))
judge-1.5: layout-1.5
	$(call judge-release,1.5,grade-judge,$(GRADE_NAME))
judge-1.6: layout-1.6
	$(call judge-release,1.6,ready-judge,$(READY_NAME))
judge-1.7: layout-1.7
	$(call judge-release,1.7,data128-judge,$(DATA_NAME))

# Release 1.0 alone: its layout, the command and the project's own checks
signoff-base:
	$(MAKE) signoff-base-layout
	$(MAKE) signoff-base-judge

signoff-base-layout:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) final

signoff-base-judge:
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(MAKE) --no-print-directory power-sources || failed="power-sources"; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full | tee $(BUILD)/signoff/full.log || true; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/full.log || failed="$$failed sign-off"; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "signoff-base: release 1.0 not signed off, failed: $$failed"; exit 1; }; \
	echo "signoff-base: release 1.0 signed off"

# Worst setup and hold paths and the worst path of each interface, from the last whole sign-off run
worst-paths:
	python3 scripts/worst_paths.py $(BUILD)/signoff/full/timing

# Continuous integration
ci:
	$(MAKE) quick
	$(MAKE) unit-control
	$(MAKE) eco-bench
	$(MAKE) metal-bench
	$(MAKE) mutant-proofs
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) grade-ci
	$(MAKE) data128-ci

clean:
	rm -rf $(SYNTH_DIR)/$(TOP).v $(SYNTH_STAGES) $(BUILD)/testbench $(BUILD)/model $(BUILD)/signoff

# Worst setup paths into cycle 20 of the output datapath, from a whole sign-off run
SIGNOFF_RUN ?= $(BUILD)/signoff/full
cycle20-paths:
	CONSTRAINTS_SDC=$(abspath $(SDC_FUNC)) SIGNOFF_RUN=$(abspath $(SIGNOFF_RUN)) \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/cycle20_paths.tcl
