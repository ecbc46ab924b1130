# Each level has flow/LEVEL/settings.mk, designs/LEVEL.json and constraints/LEVEL.MODE.sdc, and builds in build/LEVEL.
# Stages run in this order, each reading the one before and writing one file:
#   synth (synth.v), floorplan (floorplan.odb), scan (scan.odb), pdn (pdn.odb), place (place.odb)
# A stage's settings carry its name as a prefix (SYNTH_, FLOOR_, SCAN_, PDN_, PLACE_). A stage is redone when the
# content of its scripts, its input files or its settings changes, never for a date alone.
#   make LEVEL=tcc_part place          make LEVEL=tcc_part check-floorplan early

LEVEL ?= tcc_part
THREADS ?= 4
PYTHON ?= python3

export LEVEL THREADS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export OUT := build/$(LEVEL)

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE synth floorplan scan pdn place image check-floorplan run-script early ci ci-part clean-level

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

YOSYS := yosys -q
OPENROAD := openroad -no_init -exit -threads $(THREADS)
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
	$(YOSYS) -l $(OUT)/logs/synth.log -c flow/synth.tcl

# floorplan
floorplan: $(OUT)/floorplan.odb
$(STAMPS)/floorplan: $(OUT)/synth.v FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl,$(call stage_vars,FLOOR) MACRO_LEFS)
$(OUT)/floorplan.odb: $(STAMPS)/floorplan
	STAGE_IN=$(OUT)/synth.v $(OPENROAD) -log $(OUT)/logs/floorplan.log flow/floorplan.tcl

# scan
scan: $(OUT)/scan.odb
$(STAMPS)/scan: $(OUT)/floorplan.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/scan.tcl,$(call stage_vars,SCAN))
$(OUT)/scan.odb: $(STAMPS)/scan
	STAGE_IN=$(OUT)/floorplan.odb $(OPENROAD) -log $(OUT)/logs/scan.log flow/scan.tcl

# pdn
pdn: $(OUT)/pdn.odb
$(STAMPS)/pdn: $(OUT)/scan.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/pdn.tcl flow/$(LEVEL)/pdn.tcl,$(call stage_vars,PDN))
$(OUT)/pdn.odb: $(STAMPS)/pdn
	STAGE_IN=$(OUT)/scan.odb $(OPENROAD) -log $(OUT)/logs/pdn.log flow/pdn.tcl

# place
place: $(OUT)/place.odb
$(STAMPS)/place: $(OUT)/pdn.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/place.tcl flow/scan_chains.tcl flow/check_constraints.tcl $(SDC_FUNC),$(call stage_vars,PLACE) $(call stage_vars,SCAN))
$(OUT)/place.odb: $(STAMPS)/place
	STAGE_IN=$(OUT)/pdn.odb $(OPENROAD) -log $(OUT)/logs/place.log flow/place.tcl

# checks, by default on the placed database
CHECK_DB ?= $(OUT)/place.odb
check-floorplan: $(CHECK_DB)
	STAGE_IN=$< $(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

# picture of the placed level, copied to doc/images for the documents
image: $(OUT)/place.png
$(OUT)/place.png: $(OUT)/place.odb flow/image.py
	STAGE_IN=$< IMAGE=$@ openroad -python -no_splash -exit flow/image.py

# any OpenROAD script on a stage's database, with the level's settings
run-script:
	STAGE_IN=$(STAGE_IN) $(OPENROAD) $(SCRIPT)

early: $(OUT)/place.odb
	signoff run signoff/$(LEVEL).toml --early $<

ci-part:
	$(MAKE) LEVEL=tcc_part place check-floorplan early

ci: ci-part
	signoff run signoff/tcc_part.toml --only lock,design,bench

clean-level:
	rm -rf $(OUT)
