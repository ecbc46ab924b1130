# simulation checks, each in its own folder under build/checks
CHECKS := build/checks
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call json_files,designs/tcc_part.json)
PART_MACRO_MODELS := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x128.v

.PHONY: check-scan-shift check-reset-unknowns check-gather-latency

# gather latency
GATHER_LIMIT ?= 4
GATHER_FILES ?= $(PART_RTL) $(PART_MACRO_MODELS)
check-gather-latency:
	scripts/gather_latency.sh $(CHECKS)/gather_latency $(GATHER_LIMIT) $(GATHER_FILES)

# four-state reset, the top with its partitions at RTL; RESET_REPLACE names copies of RTL files to try instead
RESET_REPLACE ?=
check-reset-unknowns:
	$(PYTHON) scripts/reset_unknowns.py --work $(CHECKS)/reset_unknowns $(foreach file,$(RESET_REPLACE),--replace $(file))
