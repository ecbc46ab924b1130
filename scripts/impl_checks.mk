# checks over both levels; they read the levels' files, make none and work in build/checks_impl
.PHONY: check-flat-timing check-vt-share check-idle-power check-summed-ir

IMPL_OUT := build/checks_impl
IMPL_SRAM_LIBS := $(foreach name,fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64 fakeram_256x128,\
  $(PLATFORM_DIR)/lib/NLDM/$(name).lib)
IMPL_PART := build/tcc_part
IMPL_TOP := build/fuling_tcc

# flat timing: setup and hold at SS and FF, both modes, one corner and mode a session
# (FLAT_LEVEL=tcc_part times the partition alone)
FLAT_LEVEL ?= fuling_tcc
FLAT_OUT := $(IMPL_OUT)/flat_$(FLAT_LEVEL)
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
FLAT_LIBS_SS := $(call kit_libs,SS) $(IMPL_SRAM_LIBS) views/rx_phy_SS.lib
FLAT_LIBS_FF := $(call kit_libs,FF) $(IMPL_SRAM_LIBS) views/rx_phy_FF.lib
ifeq ($(FLAT_LEVEL),tcc_part)
FLAT_NETLISTS := $(IMPL_PART)/final.v
FLAT_SPEF := $(IMPL_PART)/final.spef
FLAT_PARTS :=
else
FLAT_NETLISTS := $(IMPL_PART)/final.v $(IMPL_TOP)/final.v
FLAT_SPEF := $(IMPL_TOP)/final.spef
FLAT_PARTS := u_part0 u_part1 u_part2 u_part3
endif
FLAT_PART_SPEF := $(IMPL_PART)/final.spef

check-flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=0; for run in $(FLAT_RUNS); do \
	  corner=$${run%_*}; mode=$${run#*_}; \
	  if [ $$corner = SS ]; then libs="$(FLAT_LIBS_SS)"; else libs="$(FLAT_LIBS_FF)"; fi; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=$(FLAT_LEVEL) FLAT_NETLISTS="$(FLAT_NETLISTS)" \
	    FLAT_SPEF=$(FLAT_SPEF) FLAT_PARTS="$(FLAT_PARTS)" FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	    FLAT_SDC=constraints/$(FLAT_LEVEL).$$mode.sdc FLAT_REPORTS=$(FLAT_OUT)/reports FLAT_LIBS="$$libs" \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/$$run.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|FAIL|PASS|parasitics|partition copies)' $(FLAT_OUT)/$$run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(FLAT_OUT)/$$run.log; then \
	    echo "flat timing $$run failed (log $(FLAT_OUT)/$$run.log)"; failed=1; fi; \
	done; exit $$failed

# SLVT share: the partition counts once for each copy
VT_TOP ?= $(IMPL_TOP)/final.v
VT_PART ?= $(IMPL_PART)/final.v
check-vt-share:
	$(PYTHON) scripts/vt_share.py --top $(VT_TOP) --part $(VT_PART)

# idle power: RTL activity of the workload's two windows on the final databases of both levels, with the top's clock
# tree (the placed databases have none: run fuling_tcc_idle_3 read them and gave the top's clock tree 0.26 mW at full
# load against 5.11 mW on the final one); the partition's typical view is the one its finish stage writes
POWER_TOP_DB ?= $(IMPL_TOP)/final.odb
POWER_PART_DB ?= $(IMPL_PART)/final.odb
POWER_PART_LIB ?= $(IMPL_PART)/tcc_part_typical.lib
check-idle-power:
	$(PYTHON) scripts/idle_power.py --top-db $(POWER_TOP_DB) --part-db $(POWER_PART_DB) \
	  --top-sdc constraints/fuling_tcc.func.sdc --part-sdc constraints/tcc_part.func.sdc \
	  --top-libs "$(call kit_libs,TT) $(IMPL_SRAM_LIBS) views/rx_phy_TT.lib $(POWER_PART_LIB)" \
	  --part-libs "$(call kit_libs,TT) $(IMPL_SRAM_LIBS)" --work $(IMPL_OUT)/idle_power --threads $(THREADS) $(POWER_ARGS)

# summed drop: the top's worst drop at each partition copy's supply pins plus the partition's own, from their sign-off
# runs, against both levels' limits together (COPY=FOLDER in SUMMED_PART_RUN gives one copy its own run)
# sign-off computes power and drop at the typical corner, 0.7 V
SUMMED_TOP_RUN ?= build/signoff/fuling_tcc
SUMMED_PART_RUN ?= build/signoff/tcc_part
SUMMED_SUPPLY := 0.7
check-summed-ir:
	$(PYTHON) scripts/summed_ir.py --top-run $(SUMMED_TOP_RUN) $(foreach run,$(SUMMED_PART_RUN),--part-run $(run)) \
	  --limits signoff/fuling_tcc.limits.toml signoff/tcc_part.limits.toml --supply $(SUMMED_SUPPLY)

# repeatability: the level's first global placement run twice from one database (by default the supply grid's,
# pdn.odb) through the flow's OpenROAD command, at REPEAT_THREADS, the second run with one more variable in its
# environment (REPEAT_NOISE, as a session's shell or sign-off's would add); the two location lists must be identical.
# REPEAT_OPENROAD replaces the command (the plain openroad, with a randomized layout and the whole environment, is the
# bad input). The database is read as it stands and is never a prerequisite.
REPEAT_DB ?= $(OUT)/pdn.odb
REPEAT_THREADS ?= 1
REPEAT_OPENROAD ?= flow/openroad.sh
REPEAT_OUT := $(IMPL_OUT)/repeat_place_$(LEVEL)
.PHONY: check-repeat-place
check-repeat-place:
	@test -f $(REPEAT_DB) || { echo "REPEAT FAIL: no $(REPEAT_DB)"; exit 1; }
	@rm -rf $(REPEAT_OUT); mkdir -p $(REPEAT_OUT)
	@for run in a b; do \
	  if [ $$run = b ]; then noise=REPEAT_NOISE=$$(printf '%064d' 0); else noise=; fi; \
	  env $$noise REPEAT_LOCATIONS=$(REPEAT_OUT)/locations_$$run.txt STAGE_IN=$(REPEAT_DB) OUT=$(REPEAT_OUT) \
	    $(REPEAT_OPENROAD) -no_init -exit -threads $(REPEAT_THREADS) scripts/repeat_place.tcl \
	    > $(REPEAT_OUT)/run_$$run.log 2>&1 & \
	done; wait
	@for run in a b; do \
	  grep -q '^REPEAT [1-9][0-9]* instances' $(REPEAT_OUT)/run_$$run.log || { echo "REPEAT FAIL: run $$run did not finish (log $(REPEAT_OUT)/run_$$run.log)"; exit 1; }; \
	  grep -m1 '^ *0 |' $(REPEAT_OUT)/run_$$run.log | sed "s/^/run $$run, first iteration: /"; \
	done
	@if cmp -s $(REPEAT_OUT)/locations_a.txt $(REPEAT_OUT)/locations_b.txt; then \
	  echo "REPEAT PASS: two placements from $(REPEAT_DB) at $(REPEAT_THREADS) thread(s) through $(REPEAT_OPENROAD) are identical ($$(wc -l < $(REPEAT_OUT)/locations_a.txt) instances)"; \
	else \
	  echo "REPEAT FAIL: $$(diff $(REPEAT_OUT)/locations_a.txt $(REPEAT_OUT)/locations_b.txt | grep -c '^<') of $$(wc -l < $(REPEAT_OUT)/locations_a.txt) instances placed otherwise"; exit 1; \
	fi
