# Each level has flow/LEVEL/settings.mk, designs/LEVEL.json and constraints/LEVEL.MODE.sdc, and builds in build/LEVEL.
# Stages run in this order, each reading the one before and writing one file:
#   synth (synth.v), floorplan (floorplan.odb), scan (scan.odb), pdn (pdn.odb), place (place.odb), cts (cts.odb),
#   route (route.odb), finish (final.odb, final.gds and the views); eco (eco.odb) may come between route and finish
# A stage's settings carry its name as a prefix (SYNTH_, FLOOR_, SCAN_, PDN_, PLACE_). A stage is redone when the
# content of its scripts, its input files or its settings changes, never for a date alone.
#   make LEVEL=tcc_part place          make LEVEL=tcc_part check-floorplan early
# A top reads its partitions' views, which flow/LEVEL/rules.mk writes from their placed databases: make the
# partition first (make LEVEL=tcc_part place), then the top.

LEVEL ?= tcc_part
THREADS ?= 4
PYTHON ?= python3

export LEVEL THREADS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export OUT := build/$(LEVEL)

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE synth floorplan scan pdn place image check-floorplan run-script early ci ci-part clean-level views handoff

# design
design_key = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' designs/$(LEVEL).json $(1))
export DESIGN_TOP := $(call design_key,top)
export RTL_FILES := $(call design_key,files)
export SDC_FUNC := constraints/$(LEVEL).func.sdc
export SDC_SHIFT := constraints/$(LEVEL).shift.sdc

# kit views, slow and fast, one set for each threshold flavour in VT (the first also gives the flops)
VT ?= L R SL
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(VT),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
  $(LIB_DIR)/asap7sc7p5t_$(group)))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT))VT_SS_nldm_220123.lib
export TIE_HIGH := TIEHIx1_ASAP7_75t_$(firstword $(VT)) H
export TIE_LOW := TIELOx1_ASAP7_75t_$(firstword $(VT)) L
export TAP_CELL := TAPCELL_ASAP7_75t_$(firstword $(VT))
export SITE := asap7sc7p5t

include flow/$(LEVEL)/settings.mk

export LIBS_SLOW := $(call kit_libs,SS) $(MACRO_LIBS_SLOW)
export LIBS_FAST := $(call kit_libs,FF) $(MACRO_LIBS_FAST)
export MACRO_LEFS

# Views that the flow writes for a level, such as its partitions', are made first, and their content counts in the
# stamps of the stages that read them. Synthesis keeps such blocks as black boxes and reads none.
BUILT_VIEWS := $(sort $(filter build/%,$(MACRO_LEFS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)))
export PARTITIONS := $(basename $(notdir $(filter %.lef,$(BUILT_VIEWS))))

YOSYS := yosys -q
# OpenROAD's thread count: a level's settings pin it for each stage (FLOW_THREADS on the stage's target), since the
# placer's and the routers' results depend on it; THREADS where none is pinned. The scripts set no count of their
# own. flow/openroad.sh fixes the address-space layout and the environment, so that a stage repeats byte for byte.
FLOW_THREADS = $(THREADS)
OPENROAD = flow/openroad.sh -no_init -exit -threads $(FLOW_THREADS)
STAMPS := $(OUT)/stamps

# the stamp holds a hash of the named files and variables, and is rewritten only when that hash changes
define stamp
	@mkdir -p $(@D) $(OUT)/logs $(OUT)/reports
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(sort $(2)),'$(name)=$($(name))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

stage_vars = $(filter $(1)_%,$(.VARIABLES)) VT PLATFORM_DIR DESIGN_TOP DONT_USE
OPEN_SCRIPTS := flow/open.tcl

# synth
synth: $(OUT)/synth.v
$(STAMPS)/synth: FORCE
	$(call stamp,flow/synth.tcl $(SYNTH_ABC_SCRIPT) designs/$(LEVEL).json $(RTL_FILES),$(call stage_vars,SYNTH) MACRO_LIBS_SLOW)
$(OUT)/synth.v: $(STAMPS)/synth
	LIBS_SLOW="$(filter-out $(BUILT_VIEWS),$(LIBS_SLOW))" $(YOSYS) -l $(OUT)/logs/synth.log -c flow/synth.tcl

# floorplan
floorplan: $(OUT)/floorplan.odb
$(STAMPS)/floorplan: $(OUT)/synth.v $(BUILT_VIEWS) FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(BUILT_VIEWS),$(call stage_vars,FLOOR) MACRO_LEFS)
$(OUT)/floorplan.odb: $(STAMPS)/floorplan
	STAGE_IN=$(OUT)/synth.v $(OPENROAD) -log $(OUT)/logs/floorplan.log flow/floorplan.tcl

# scan
scan: $(OUT)/scan.odb
$(STAMPS)/scan: $(OUT)/floorplan.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/scan.tcl $(BUILT_VIEWS),$(call stage_vars,SCAN))
$(OUT)/scan.odb: $(STAMPS)/scan
	STAGE_IN=$(OUT)/floorplan.odb $(OPENROAD) -log $(OUT)/logs/scan.log flow/scan.tcl

# pdn
pdn: $(OUT)/pdn.odb
$(STAMPS)/pdn: $(OUT)/scan.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/pdn.tcl flow/$(LEVEL)/pdn.tcl $(wildcard flow/$(LEVEL)/pdn_pins.tcl flow/$(LEVEL)/partition_sources.tcl) $(BUILT_VIEWS),$(call stage_vars,PDN))
$(OUT)/pdn.odb: $(STAMPS)/pdn
	STAGE_IN=$(OUT)/scan.odb $(OPENROAD) -log $(OUT)/logs/pdn.log flow/pdn.tcl

# place
place: $(OUT)/place.odb
$(STAMPS)/place: $(OUT)/pdn.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/place.tcl $(wildcard flow/$(LEVEL)/place.tcl flow/$(LEVEL)/place_release.tcl) flow/scan_chains.tcl flow/scan_chains_partitions.tcl flow/check_constraints.tcl $(SDC_FUNC) $(BUILT_VIEWS),$(call stage_vars,PLACE) $(call stage_vars,SCAN))
$(OUT)/place.odb: $(STAMPS)/place
	STAGE_IN=$(OUT)/pdn.odb $(OPENROAD) -log $(OUT)/logs/place.log flow/place.tcl

# cts
.PHONY: cts route finish
cts: $(OUT)/cts.odb
# a level may build its tree with a script of its own
TREE_SCRIPT := $(or $(wildcard flow/$(LEVEL)/cts.tcl),flow/cts.tcl)
$(STAMPS)/cts: $(OUT)/place.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) $(TREE_SCRIPT) $(wildcard flow/$(LEVEL)/test_clock_retap.tcl) $(SDC_FUNC) $(if $(wildcard flow/$(LEVEL)/cts.tcl),$(SDC_SHIFT)),$(call stage_vars,CTS))
$(OUT)/cts.odb: $(STAMPS)/cts
	STAGE_IN=$(OUT)/place.odb $(OPENROAD) -log $(OUT)/logs/cts.log $(TREE_SCRIPT)

# route: in one stage, or, at a level with flow/LEVEL/grt.tcl and drt.tcl, global route (grt.odb) and detailed route
.PHONY: grt
route: $(OUT)/route.odb
ifeq ($(wildcard flow/$(LEVEL)/grt.tcl),)
$(STAMPS)/route: $(OUT)/cts.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/route.tcl $(SDC_FUNC),$(call stage_vars,ROUTE))
$(OUT)/route.odb: $(STAMPS)/route
	STAGE_IN=$(OUT)/cts.odb $(OPENROAD) -log $(OUT)/logs/route.log flow/route.tcl
else
grt: $(OUT)/grt.odb
$(STAMPS)/grt: $(OUT)/cts.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/$(LEVEL)/grt.tcl $(SDC_FUNC),$(call stage_vars,ROUTE))
$(OUT)/grt.odb: $(STAMPS)/grt
	STAGE_IN=$(OUT)/cts.odb $(OPENROAD) -log $(OUT)/logs/grt.log flow/$(LEVEL)/grt.tcl
$(STAMPS)/route: $(OUT)/grt.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/$(LEVEL)/drt.tcl,$(call stage_vars,ROUTE))
$(OUT)/route.odb: $(STAMPS)/route
	STAGE_IN=$(OUT)/grt.odb $(OPENROAD) -log $(OUT)/logs/route.log flow/$(LEVEL)/drt.tcl
endif

# eco: hold and setup repaired on the routed database with extracted parasitics, and the changed nets routed again
# With ECO_SHIFT_FIRST set, hold in shift is first repaired in a session of its own with the whole shift SDC
# (flow/eco_shift.tcl, eco_shift.odb), and the eco stage starts from that database.
.PHONY: eco
eco: $(OUT)/eco.odb
INPUT_OF_ECO := $(if $(ECO_SHIFT_FIRST),eco_shift,route)
$(STAMPS)/eco_shift: $(OUT)/route.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/eco_shift.tcl $(SDC_SHIFT),$(call stage_vars,ECO) $(call stage_vars,ROUTE))
$(OUT)/eco_shift.odb: $(STAMPS)/eco_shift
	STAGE_IN=$(OUT)/route.odb $(OPENROAD) -log $(OUT)/logs/eco_shift.log flow/eco_shift.tcl
$(STAMPS)/eco: $(OUT)/$(INPUT_OF_ECO).odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/eco.tcl $(wildcard flow/$(LEVEL)/eco_edits.tcl flow/$(LEVEL)/test_clock_retap.tcl) $(SDC_FUNC) $(SDC_SHIFT),$(call stage_vars,ECO) $(call stage_vars,ROUTE) $(call stage_vars,SCAN))
$(OUT)/eco.odb: $(STAMPS)/eco
	STAGE_IN=$(OUT)/$(INPUT_OF_ECO).odb $(OPENROAD) -log $(OUT)/logs/eco.log flow/eco.tcl

# finish: final.odb with final.def, final.v and the abstract, then the GDS and one timing view a corner
VIEW_LIBS_slow = $(LIBS_SLOW)
# the typical view reads the macros' typical views where they have one (the PHY's, a partition's), else the slow ones,
# which for the kit's SRAMs are typical only
VIEW_LIBS_typical = $(call kit_libs,TT) $(patsubst %_SS.lib,%_TT.lib,$(patsubst %_slow.lib,%_typical.lib,$(MACRO_LIBS_SLOW)))
VIEW_LIBS_fast = $(LIBS_FAST)
GDS_FILES = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(FINISH_GDS_BLOCKS)
finish: $(OUT)/final.gds $(foreach corner,$(FINISH_VIEW_CORNERS),$(OUT)/$(DESIGN_TOP)_$(corner).lib)
# the final files come from the routed database, or with FINISH_FROM=eco from the eco stage's
FINISH_FROM ?= route
$(STAMPS)/finish: $(OUT)/$(FINISH_FROM).odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/finish.tcl flow/finish_view.tcl flow/extract.tcl $(SDC_FUNC),$(call stage_vars,FINISH) MACRO_LEFS)
$(OUT)/final.odb: $(STAMPS)/finish
	STAGE_IN=$(OUT)/$(FINISH_FROM).odb $(OPENROAD) -log $(OUT)/logs/finish.log flow/finish.tcl

# The technology file's LEF paths count from the DEF's folder, so a copy names every LEF by its full path.
$(OUT)/final.gds: $(OUT)/final.odb $(FINISH_GDS_BLOCKS)
	sed 's,<lef-files>.*</lef-files>,$(foreach lef,$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)),<lef-files>$(lef)</lef-files>),' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='$(FINISH_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(OUT)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/gds.log 2>&1 || { tail $(OUT)/logs/gds.log; exit 1; }

$(OUT)/$(DESIGN_TOP)_%.lib: $(OUT)/final.odb
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" STAGE_IN=$< $(OPENROAD) -log $(OUT)/logs/finish_view_$*.log flow/finish_view.tcl

# the level's own rules, such as its partitions' views
include $(wildcard flow/$(LEVEL)/rules.mk)

# the project's own checks of simulation and implementation
include $(wildcard scripts/*_checks.mk)

# hand-off views
include flow/handoff.mk

# Sign-off from a clean checkout: each level to GDS with its eco stages, the whole signoff run at each level, and the
# project's own checks. Steps that do not wait for each other run side by side (make -j): the RTL checks and the
# top's synthesis beside the partition's flow, the partition's sign-off and scan check beside the top's flow, and the
# top's sign-off beside its checks on the final files. Every step runs, each with its log, its start, end and exit
# status in build/make_signoff; the target fails if any step failed (a sign-off step fails unless its verdict is
# SIGNOFF PASS).
# Threads: the flow's stages have theirs pinned (flow/LEVEL/settings.mk); the partition's sign-off takes
# SIGNOFF_PART_JOBS while the top's flow runs at 12, and the top's sign-off SIGNOFF_TOP_JOBS beside its checks.
SIGNOFF_LOG := build/make_signoff
SIGNOFF_PART_JOBS := 3
SIGNOFF_TOP_JOBS := 8
SIGNOFF_CHECK_THREADS := 2
SIGNOFF_RTL_CHECKS := check-reset-unknowns check-gather-latency check-clock-gating
SIGNOFF_TOP_CHECKS := check-scan-shift check-flat-timing check-vt-share
SIGNOFF_POWER := POWER_TOP_DB=build/fuling_tcc/final.odb POWER_PART_DB=build/tcc_part/final.odb \
  POWER_PART_LIB=build/tcc_part/tcc_part_typical.lib
SIGNOFF_STEPS := part-finish top-synth $(SIGNOFF_RTL_CHECKS) part-signoff part-check-scan-shift top-finish top-signoff \
  $(addprefix top-,$(SIGNOFF_TOP_CHECKS)) top-check-idle-power top-check-summed-ir
signoff_make = env $(foreach name,$(sort $(foreach variable,$(.VARIABLES),$(if $(filter file,$(origin $(variable))),$(variable)))),\
  $(if $(filter MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL,$(name)),,-u $(name))) $(MAKE) THREADS=$(SIGNOFF_CHECK_THREADS) LEVEL=$(1)
# a step: its command's output to its log, then a line with its times and exit status; the step itself never fails,
# so that the steps after it run
define signoff_step
	@mkdir -p $(SIGNOFF_LOG)
	@echo "$@ started $$(date -u +%FT%TZ)"
	@start=$$(date +%s); { $(1); } > $(SIGNOFF_LOG)/$(@:so-%=%).log 2>&1; status=$$?; \
	  echo "$(@:so-%=%) $$status $$(date -u -d @$$start +%FT%TZ) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start ))" \
	    > $(SIGNOFF_LOG)/$(@:so-%=%).status; \
	  echo "$@ ended with status $$status after $$(( ($$(date +%s) - start) / 60 )) min"
endef
.PHONY: signoff $(addprefix so-,$(SIGNOFF_STEPS))
signoff:
	@rm -rf $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory -j 16 $(addprefix so-,$(SIGNOFF_STEPS))
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  if [ ! -f $(SIGNOFF_LOG)/$$step.status ]; then failed="$$failed $$step(no status)"; \
	  elif [ "$$(cut -d' ' -f2 $(SIGNOFF_LOG)/$$step.status)" != 0 ]; then failed="$$failed $$step"; fi; \
	done; \
	cat $(SIGNOFF_LOG)/*.status; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"
so-part-finish:
	$(call signoff_step,$(call signoff_make,tcc_part) finish)
so-top-synth:
	$(call signoff_step,$(call signoff_make,fuling_tcc) synth)
$(addprefix so-,$(SIGNOFF_RTL_CHECKS)):
	$(call signoff_step,$(call signoff_make,fuling_tcc) $(@:so-%=%))
so-part-signoff: so-part-finish
	$(call signoff_step,signoff run signoff/tcc_part.toml -j $(SIGNOFF_PART_JOBS) && tail -n 1 $(SIGNOFF_LOG)/part-signoff.log | grep -q '^SIGNOFF PASS')
# the scan checks read the final netlists, never a placed one that they would write when a level has no final.v
SIGNOFF_SCAN_NETLISTS := SCAN_NETLIST_tcc_part=build/tcc_part/final.v SCAN_NETLIST_fuling_tcc=build/fuling_tcc/final.v
so-part-check-scan-shift: so-part-finish
	$(call signoff_step,$(call signoff_make,tcc_part) $(SIGNOFF_SCAN_NETLISTS) check-scan-shift)
so-top-finish: so-part-finish so-top-synth
	$(call signoff_step,$(call signoff_make,fuling_tcc) finish)
so-top-signoff: so-top-finish
	$(call signoff_step,signoff run signoff/fuling_tcc.toml -j $(SIGNOFF_TOP_JOBS) && tail -n 1 $(SIGNOFF_LOG)/top-signoff.log | grep -q '^SIGNOFF PASS')
$(addprefix so-top-,$(SIGNOFF_TOP_CHECKS)): so-top-finish
	$(call signoff_step,$(call signoff_make,fuling_tcc) $(SIGNOFF_SCAN_NETLISTS) $(@:so-top-%=%))
so-top-check-idle-power: so-top-finish
	$(call signoff_step,$(call signoff_make,fuling_tcc) $(SIGNOFF_POWER) check-idle-power)
so-top-check-summed-ir: so-top-signoff so-part-signoff
	$(call signoff_step,$(call signoff_make,fuling_tcc) check-summed-ir)

# checks, by default on the placed database
CHECK_DB ?= $(OUT)/place.odb
check-floorplan: $(CHECK_DB)
	STAGE_IN=$< $(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

# picture of the level at a stage (placed by default, IMAGE_STAGE=final for the routed one), copied to doc/images
IMAGE_STAGE ?= place
image: $(OUT)/$(IMAGE_STAGE).png
$(OUT)/$(IMAGE_STAGE).png: $(OUT)/$(IMAGE_STAGE).odb flow/image.py
	STAGE_IN=$< IMAGE=$@ openroad -python -no_splash -exit flow/image.py

# any OpenROAD script on a stage's database, with the level's settings
run-script:
	STAGE_IN=$(STAGE_IN) $(OPENROAD) $(SCRIPT)

# sign-off's early checks, by default on the placed database; a level may point its configuration at the views
# that the flow writes (EARLY_ARGS, EARLY_VIEWS)
EARLY_DB ?= $(OUT)/place.odb
early: $(EARLY_DB) $(EARLY_VIEWS)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $< $(EARLY_ARGS) --out $(OUT)/early

# CI, from a clean checkout: the model, sign-off's function checks at both levels, the partition placed and checked,
# then the top. The top's mutants draw over all its RTL, the partition's included, so they run once, at the top.
# Each level's make starts from an environment without the settings of this one.
# threads per job, about 10 in all to leave cores for a flow run beside CI
CI_THREADS := 6
CI_MUTANT_THREADS := 4
CI_BENCH_THREADS := 2
CI_OUT := build/ci
level_make = env $(foreach name,$(sort $(foreach variable,$(.VARIABLES),$(if $(filter file,$(origin $(variable))),$(variable)))),\
  $(if $(filter MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL,$(name)),,-u $(name))) $(MAKE) THREADS=$(CI_THREADS) LEVEL=$(1)
.PHONY: ci-model ci-part-function ci-top-function ci-part-place ci-part ci-top-synth ci-top ci-top-repeat
ci:
	$(MAKE) -j 6 --output-sync=target ci-model ci-part-function ci-top-function ci-part ci-top-synth ci-top ci-top-repeat

ci-model:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/make_cases.py --check

ci-part-function:
	signoff run signoff/tcc_part.toml -j $(CI_BENCH_THREADS) --only lock,design,bench,coverage --out $(CI_OUT)/tcc_part

ci-top-function:
	signoff run signoff/fuling_tcc.toml -j $(CI_MUTANT_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fuling_tcc

ci-part-place:
	$(call level_make,tcc_part) place

ci-part: ci-part-place
	$(call level_make,tcc_part) check-floorplan early

ci-top-synth:
	$(call level_make,fuling_tcc) PART_STAGE=place synth

ci-top: ci-part-place ci-top-synth
	$(call level_make,fuling_tcc) PART_STAGE=place place check-floorplan early

# the top's first global placement twice from its supply grid's database, one thread each: the runs must repeat
ci-top-repeat: ci-top
	$(call level_make,fuling_tcc) PART_STAGE=place check-repeat-place

clean-level:
	rm -rf $(OUT)
