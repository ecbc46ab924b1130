.PHONY: part-views phy-views

# partition views for the top: with PART_STAGE=place, abstract and timing model at each corner from the partition's
# placed database; otherwise the partition's finish has written them
ifeq ($(PART_STAGE),place)
PART_DB ?= build/tcc_part/place.odb
PART_SRAM_LIBS = $(foreach name,fakeregfile_128x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
PART_LIBS_slow = $(call kit_libs,SS) $(PART_SRAM_LIBS)
PART_LIBS_typical = $(call kit_libs,TT) $(PART_SRAM_LIBS)
PART_LIBS_fast = $(call kit_libs,FF) $(PART_SRAM_LIBS)

part-views: $(foreach corner,slow typical fast,$(PART_VIEWS)/tcc_part_$(corner).lib)

$(PART_VIEWS)/tcc_part_%.lib: $(PART_DB) flow/fuling_tcc/part_views.tcl
	@mkdir -p $(@D) $(OUT)/logs
	PART_CORNER=$* PART_LIBS="$(PART_LIBS_$*)" PART_DB=$< PART_VIEWS=$(PART_VIEWS) \
	  $(OPENROAD) -log $(OUT)/logs/part_views_$*.log flow/fuling_tcc/part_views.tcl

$(PART_VIEWS)/tcc_part.lef: $(PART_VIEWS)/tcc_part_slow.lib
else
part-views: $(foreach corner,slow typical fast,$(PART_VIEWS)/tcc_part_$(corner).lib) $(PART_LEF) $(FINISH_GDS_BLOCKS)

$(PART_VIEWS)/tcc_part_%.lib:
	@echo "the partition's final views are missing: make LEVEL=tcc_part finish"; exit 1

$(PART_VIEWS)/tcc_part.lef $(PART_VIEWS)/final.gds:
	@echo "the partition's final views are missing: make LEVEL=tcc_part finish"; exit 1
endif

# PHY views, generated from the data sheet figures
phy-views:
	$(PYTHON) views/rx_phy_views.py views

# eco_round: a second repair round on the eco stage's routed database, with its own extraction and a full detailed
# route (flow/fuling_tcc/eco_round.tcl); the finish stage reads it with FINISH_FROM = eco_round
.PHONY: eco_round
eco_round: $(OUT)/eco_round.odb
$(STAMPS)/eco_round: $(OUT)/eco.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/extract.tcl flow/fuling_tcc/eco_round.tcl $(SDC_FUNC),$(call stage_vars,ECO) $(call stage_vars,ECOROUND) $(call stage_vars,ROUTE))
$(OUT)/eco_round.odb: $(STAMPS)/eco_round
	STAGE_IN=$(OUT)/eco.odb $(OPENROAD) -log $(OUT)/logs/eco_round.log flow/fuling_tcc/eco_round.tcl

# eco_wire: a third repair round on the second's routed database (flow/fuling_tcc/eco_wire.tcl): hold in shift first,
# by flow/eco_shift.tcl in a folder of its own and with a margin on the input ports (flow/sdc_port_margin.py), then
# the long wires split by repeaters, slew, setup and functional hold repaired, port buffers on the scan outputs, and a
# full detailed route; the finish stage reads it with FINISH_FROM = eco_wire
.PHONY: eco_wire
eco_wire: $(OUT)/eco_wire.odb
$(STAMPS)/eco_wire: $(OUT)/eco_round.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/extract.tcl flow/eco_shift.tcl flow/sdc_port_margin.py flow/fuling_tcc/eco_wire.tcl $(SDC_FUNC) $(SDC_SHIFT),$(call stage_vars,ECO) $(call stage_vars,ECOWIRE) $(call stage_vars,ROUTE) SCAN_CHAINS)
$(OUT)/eco_wire.odb: $(STAMPS)/eco_wire
	@mkdir -p $(OUT)/eco_wire_shift
	$(PYTHON) flow/sdc_port_margin.py $(SDC_SHIFT) $(ECOWIRE_SHIFT_PORT_MARGIN) $(OUT)/eco_wire_shift/shift_ports.sdc
	SDC_SHIFT=$(OUT)/eco_wire_shift/shift_ports.sdc OUT=$(OUT)/eco_wire_shift ECO_HOLD_MARGIN=$(ECOWIRE_SHIFT_HOLD_MARGIN) \
	  STAGE_IN=$(OUT)/eco_round.odb $(OPENROAD) -log $(OUT)/logs/eco_wire_shift.log flow/eco_shift.tcl
	STAGE_IN=$(OUT)/eco_wire_shift/eco_shift.odb $(OPENROAD) -log $(OUT)/logs/eco_wire.log flow/fuling_tcc/eco_wire.tcl

# eco_skew: a fourth round on the third's routed database: the registers that launch the worst setup paths clocked
# earlier from a tap of their clock tree (flow/fuling_tcc/eco_skew.tcl), setup and functional hold repaired; then hold
# in shift as in eco_wire, and a full detailed route (flow/fuling_tcc/eco_droute.tcl); the finish stage reads it with
# FINISH_FROM = eco_skew
.PHONY: eco_skew
eco_skew: $(OUT)/eco_skew.odb
$(STAMPS)/eco_skew: $(OUT)/eco_wire.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/extract.tcl flow/eco_shift.tcl flow/sdc_port_margin.py flow/fuling_tcc/eco_skew.tcl flow/fuling_tcc/eco_droute.tcl $(SDC_FUNC) $(SDC_SHIFT),$(call stage_vars,ECO) $(call stage_vars,ECOSKEW) $(call stage_vars,ECOWIRE) $(call stage_vars,ROUTE) SCAN_CHAINS)
$(OUT)/eco_skew.odb: $(STAMPS)/eco_skew
	@mkdir -p $(OUT)/eco_skew_edit $(OUT)/eco_skew_shift
	OUT=$(OUT)/eco_skew_edit STAGE_IN=$(OUT)/eco_wire.odb $(OPENROAD) -log $(OUT)/logs/eco_skew_edit.log flow/fuling_tcc/eco_skew.tcl
	$(PYTHON) flow/sdc_port_margin.py $(SDC_SHIFT) $(ECOWIRE_SHIFT_PORT_MARGIN) $(OUT)/eco_skew_shift/shift_ports.sdc
	SDC_SHIFT=$(OUT)/eco_skew_shift/shift_ports.sdc OUT=$(OUT)/eco_skew_shift ECO_HOLD_MARGIN=$(ECOWIRE_SHIFT_HOLD_MARGIN) \
	  STAGE_IN=$(OUT)/eco_skew_edit/eco_skew_edit.odb $(OPENROAD) -log $(OUT)/logs/eco_skew_shift.log flow/eco_shift.tcl
	DROUTE_NAME=eco_skew STAGE_IN=$(OUT)/eco_skew_shift/eco_shift.odb $(OPENROAD) -log $(OUT)/logs/eco_skew.log \
	  flow/fuling_tcc/eco_droute.tcl

# eco_slew: a fifth round on the fourth's routed database whose detailed route keeps the wires that it does not touch
# (flow/fuling_tcc/eco_slew.tcl, then flow/fuling_tcc/eco_slew_route.tcl): buffers that drive nothing taken out, the
# nets whose routed wires are too long for the slew limit split by a buffer at the middle of their path, hold
# repaired, the changed nets and their neighbours' nets routed again. The route runs up to ECOSLEW_ROUTE_ATTEMPTS
# times: an attempt that stops at DRT-1231 ends with code 3, its pin (from its log) is listed in eco_slew_pins.txt, and
# the next attempt routes that pin's net anew too. An attempt that stops at a guide it can't join (DRT-0218) or leaves a
# net open ends with code 4. When every attempt stopped at DRT-1231, or one stopped again at a pin whose net was
# already routed anew, at a pin that its log does not name, or with code 4, every signal wire goes and the whole block
# is routed again on its guides (flow/fuling_tcc/eco_droute.tcl, as in eco_skew). eco_final reads
# eco_slew.odb.
.PHONY: eco_slew
eco_slew: $(OUT)/eco_slew.odb
$(STAMPS)/eco_slew: $(OUT)/eco_skew.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/extract.tcl flow/fuling_tcc/extract_in.tcl flow/fuling_tcc/eco_slew.tcl flow/fuling_tcc/eco_slew_route.tcl flow/fuling_tcc/eco_droute.tcl $(SDC_FUNC),$(call stage_vars,ECO) $(call stage_vars,ECOSLEW) $(call stage_vars,ROUTE) FLOOR_HALO)
$(OUT)/eco_slew.odb: $(STAMPS)/eco_slew
	EXTRACT_SPEF=$(OUT)/eco_slew_in.spef STAGE_IN=$(OUT)/eco_skew.odb $(OPENROAD) -log $(OUT)/logs/eco_slew_extract.log \
	  flow/fuling_tcc/extract_in.tcl
	STAGE_IN=$(OUT)/eco_skew.odb $(OPENROAD) -log $(OUT)/logs/eco_slew.log flow/fuling_tcc/eco_slew.tcl
	rm -f $(OUT)/eco_slew_pins.txt
	for attempt in $$(seq 1 $(ECOSLEW_ROUTE_ATTEMPTS)); do \
	  ECOSLEW_PINS_FILE=$(OUT)/eco_slew_pins.txt STAGE_IN=$(OUT)/eco_slew_edit.odb $(OPENROAD) \
	    -log $(OUT)/logs/eco_slew_route_$$attempt.log flow/fuling_tcc/eco_slew_route.tcl; \
	  status=$$?; \
	  if [ $$status -eq 4 ]; then echo "eco_slew: attempt $$attempt stopped with a guide not joined or a net left open"; break; fi; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(OUT)/logs/eco_slew_route_$$attempt.log | tail -1); \
	  if [ -z "$$pin" ]; then echo "eco_slew: attempt $$attempt stopped at DRT-1231 without its pin in the log"; break; fi; \
	  if [ -f $(OUT)/eco_slew_pins.txt ] && grep -qxF "$$pin" $(OUT)/eco_slew_pins.txt; then \
	    echo "eco_slew: attempt $$attempt stopped at DRT-1231 again at $$pin, whose net was routed anew"; break; fi; \
	  printf '%s\n' "$$pin" >> $(OUT)/eco_slew_pins.txt; \
	done; \
	echo "eco_slew: no incremental route attempt routed clean; every wire routed anew"; \
	DROUTE_NAME=eco_slew STAGE_IN=$(OUT)/eco_slew_edit.odb $(OPENROAD) -log $(OUT)/logs/eco_slew_full.log \
	  flow/fuling_tcc/eco_droute.tcl

# eco_final: the last round on the fifth's routed database, with no wire changed: cells swapped for their variants
# of another threshold voltage only (flow/fuling_tcc/eco_final.tcl); the finish stage reads it with FINISH_FROM =
# eco_final
.PHONY: eco_final
eco_final: $(OUT)/eco_final.odb
$(STAMPS)/eco_final: $(OUT)/eco_slew.odb FORCE
	$(call stamp,$< $(OPEN_SCRIPTS) flow/extract.tcl flow/fuling_tcc/extract_in.tcl flow/fuling_tcc/eco_final.tcl $(SDC_FUNC),$(call stage_vars,ECOFINAL))
$(OUT)/eco_final.odb: $(STAMPS)/eco_final
	EXTRACT_SPEF=$(OUT)/eco_final_in.spef STAGE_IN=$(OUT)/eco_slew.odb $(OPENROAD) -log $(OUT)/logs/eco_final_extract.log \
	  flow/fuling_tcc/extract_in.tcl
	STAGE_IN=$(OUT)/eco_slew.odb $(OPENROAD) -log $(OUT)/logs/eco_final.log flow/fuling_tcc/eco_final.tcl
